run,date,level,kit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
trial-k8-ihp-channel,2026-12-22,ibe_channel,ihp,synthesis,-0.793,-67.244,,,,37494,852110,"LANES = 8; cells without buffers and ties; area includes 356459 um2 of SRAM; ideal clocks"
trial-k8-ihp-top,2026-12-22,ibe_top,ihp,synthesis,0.812,0.000,,,,3816,244483,"ibe_channel as a black box; area includes 145755 um2 of SRAM; ideal clocks"
trial-k8-sky130-channel,2026-12-22,ibe_channel,sky130,synthesis,-2.427,-1192.661,,,,37381,1846329,"LANES = 8; reference; area includes 1519579 um2 of SRAM with typical views only"
trial-k8-sky130-top,2026-12-22,ibe_top,sky130,synthesis,-1.644,-166.659,,,,3298,429176,"reference; ibe_channel as a black box; area includes 381425 um2 of SRAM"
trial-k4-ihp-channel,2026-12-22,ibe_channel,ihp,synthesis,-0.671,-33.762,,,,24670,713566,"LANES = 4 from a copy of the package; area includes 356459 um2 of SRAM"
trial-k4-sky130-channel,2026-12-22,ibe_channel,sky130,synthesis,-2.561,-719.975,,,,24792,1749112,"LANES = 4 from a copy of the package; reference"
synth-k8-ihp-channel,2026-12-22,ibe_channel,ihp,synthesis,-0.785,-52.235,,,,34262,819140,"LANES = 8; RTL of 0f473fc; area includes 356459 um2 of SRAM; ideal clocks"
synth-k8-ihp-top,2026-12-22,ibe_top,ihp,synthesis,1.348,0.000,,,,4029,249585,"RTL of 0f473fc; ibe_channel as a black box; area includes 145755 um2 of SRAM; ideal clocks"
synth-k8-sky130-channel,2026-12-22,ibe_channel,sky130,synthesis,-2.114,-975.535,,,,33686,1820715,"LANES = 8; RTL of 0f473fc; reference; area includes 1519579 um2 of SRAM"
synth-k8-sky130-top,2026-12-22,ibe_top,sky130,synthesis,-1.088,-25.135,,,,3374,432191,"RTL of 0f473fc; reference; area includes 381425 um2 of SRAM"
synth-k4-ihp-channel,2026-12-22,ibe_channel,ihp,synthesis,-0.630,-11.545,,,,22551,690176,"LANES = 4 from a copy of the package; RTL of 0f473fc; area includes 356459 um2 of SRAM"
synth-k4-sky130-channel,2026-12-22,ibe_channel,sky130,synthesis,-2.146,-536.181,,,,21620,1726821,"LANES = 4 from a copy of the package; RTL of 0f473fc; reference"
pnr-channel-grid-60,2026-12-22,ibe_channel,ihp,placement,0.629,0.000,,,,41378,928410,"TopMetal1 straps 60 um apart: static drop 5.28% VDD, 5.61% VSS (vectorless); area includes 356459 um2 of SRAM"
pnr-channel-place,2026-12-22,ibe_channel,ihp,placement,0.629,0.000,,,,41378,928410,"K = 8; outline 1735.68 x 964.00 um; utilization 56.2%; chains 819/819/819/818; drop 1.14% (vectorless); area includes 356459 um2 of SRAM; ideal clocks"
pnr-top-place,2026-12-22,ibe_top,ihp,placement,-1.720,-22.881,,,,6720,298342,"die 3552.48 x 2220.54 um; utilization 33.5% less partitions; misses start at test_mode in the flow mode; drop 1.43%; area includes 145755 um2 of SRAM; ideal clocks"
pnr-top-place-guided,2026-12-22,ibe_top,ihp,placement,-1.689,-100.859,,,,7349,308989,"spine regions for front-end registers, merger and link end; TopMetal2 straps 20 um; drop 1.16%; misses start at test_mode or scan_en or end at partition scan_out; area includes 145755 um2 of SRAM; ideal clocks"
pnr-top-test-controls,2026-12-22,ibe_top,ihp,placement,0.292,0.000,,,,8582,319800,"test_mode held at 0 in the flow mode; scan_en on sample_clk with a trunk of 9 buffers from the east pin; partition scan_out buffered at the pin; partition WNS 0.303; 24 SRAM pin capacitance misses; area includes 145755 um2 of SRAM; ideal clocks"
pnr-size-spine-174,2026-12-22,ibe_top,ihp,global route,0.672,0.000,,16320,,,,"die 3339.36 x 2087.40 um (6.97 mm2); spine 173.64 um; channel blocked, centre and link guides removed; 4% of the die over capacity beside the code table; partition 1629.12 x 930.00 um at 60.3%"
pnr-size-spine-207,2026-12-22,ibe_top,ihp,global route,0.606,0.000,,3976,,,,"die 3370.08 x 2106.30 um (7.10 mm2); spine 206.54 um; tracks over 115% of the adjusted capacity, none over the real one; the router foresees no closure"
pnr-size,2026-12-22,ibe_top,ihp,global route,0.772,0.000,,0,,6895,302566,"die 3399.84 x 2125.20 um (7.23 mm2); spine 241.44 um; partition 1659.36 x 915.00 um at 60.2% placed; 468 gcell edges over the adjusted capacity, none over the real one; area includes 145755 um2 of SRAM"
pnr-channel-route,2026-12-22,ibe_channel,ihp,detailed route,0.212,0.000,0.086,0,0,39934,912906,"tree of 8-sink clusters, skew 102 ps; SRAM clocks 0.3 to 0.5 ns early; hold margin 0.1 ns, fast corner; utilization 61.0%; east sample bank clear of TopMetal1 straps; extracted wires; area includes 356459 um2 of SRAM"
pnr-top-route,2026-12-22,ibe_top,ihp,detailed route,0.432,0.000,0.080,0,0,9273,318373,"routed partition abstract; partition clock pins tapped 1.1 ns early; link_clk tree of 68 buffers; 1237 diodes at partition pins; utilization 36.9%; extracted wires; area includes 145755 um2 of SRAM"
pnr-channel-route-ports,2026-12-22,ibe_channel,ihp,detailed route,0.139,0.000,0.087,0,0,40161,911894,"a buffer on every port (148 in, 155 out) for sign-off's electrical check; sign-off --only slack,electrical,placement,macros,grid,routing,antenna,clocks passes every item (setup 0.336, hold 0.095); utilization 60.9%; area includes 356459 um2 of SRAM"
pnr-top-route-ports,2026-12-22,ibe_top,ihp,detailed route,0.561,0.000,0.088,0,0,9192,313727,"a buffer on every port (272 in, 112 out); 1240 diodes at partition pins; sign-off --only slack,electrical,placement,macros,grid,routing,antenna,clocks passes every item (setup 0.465, hold 0.089) on the partition's views; utilization 36.3%; area includes 145755 um2 of SRAM"
pnr-clock-gated-channel,2026-12-22,ibe_channel,ihp,detailed route,0.230,0.000,0.095,0,0,37688,895125,"RTL b35a46a, 32494 synthesized cells; partition 1641.12 x 904.00 um; utilization 61.2%; 16 clock gates kept; sign-off --only slack,electrical,placement,macros,grid,routing,antenna,clocks passes (setup 0.550, hold 0.116); area includes 356459 um2 of SRAM"
pnr-clock-gated-top,2026-12-22,ibe_top,ihp,detailed route,0.205,0.000,0.076,0,0,9301,314728,"RTL b35a46a; die 3363.36 x 2102.10 um (7.07 mm2), spine 240.76 um; sign-off --only slack,electrical,placement,macros,grid,routing,antenna,clocks passes (setup 0.052, hold 0.086) on the partition's views; area includes 145755 um2 of SRAM"
pnr-spine-233,2026-12-22,ibe_top,ihp,detailed route,0.254,0.000,0.113,0,0,,,"RTL b35a46a; die 3354.72 x 2097.06 um (7.04 mm2), spine 233.20 um; scratch run, not kept"
pnr-spine-221,2026-12-22,ibe_top,ihp,detailed route,-0.066,-1.043,0.095,0,0,,,"RTL b35a46a; die 3346.08 x 2091.60 um (7.00 mm2), spine 221.42 um; misses on scan_en into the configuration decoder and in the echo merger; 2824 violations in the first routing pass; scratch run, not kept"
pnr-top-reset-gate,2026-12-23,ibe_top,ihp,detailed route,0.028,0.000,0.066,0,0,,,"crossed resets held off in test mode (RTL 58143f7); flow setup is on scan_en, which sign-off holds by case; scratch run, not kept"
pnr-top-metal1-signals,2026-12-23,ibe_top,ihp,detailed route,0.359,0.000,0.095,0,0,,,"top signals up to TopMetal1 (5665343); sign-off --only slack,electrical,crossings,routing passes (setup 0.631, hold 0.102); second whole top run: 29 passed, antenna failed on one partition-pin net"
pnr-die-7mm2-sizing,2026-12-23,ibe_top,ihp,detailed route,0.548,0.000,0.107,0,0,,,"partition sized for 8.5% growth, die 3346.08 x 2091.60 um (6.999 mm2), spine 237.42 um; sign-off electrical fails on cfg_valid without a buffer; scratch run"
pnr-die-7mm2-hold-before-place,2026-12-23,ibe_channel,ihp,detailed route,0.051,0.000,0.053,0,0,,,"port buffers held before placement; scan_en buffer left at buf_1; sign-off hold 0.037 ns; routed utilization 62.00%; scratch run"
pnr-die-7mm2-channel,2026-12-23,ibe_channel,ihp,detailed route,0.248,0.000,0.092,0,0,37958,897163,"kept (3784c96): partition 1632.48 x 900.00 um, utilization 62.0% routed; 305 port buffers held after placement; sign-off slack +0.652 / +0.113; area includes 356459 um2 of SRAM"
pnr-die-7mm2-top,2026-12-23,ibe_top,ihp,antenna eco,0.036,0.000,0.066,0,0,9402,315926,"kept (56e3137): die 3346.08 x 2091.60 um (6.999 mm2); 427 port buffers held; 0 antenna nets after routing, so 8_antenna adds none; sign-off slack +0.551 / +0.058; area includes 145755 um2 of SRAM"
antenna-eco-trial,2026-12-23,ibe_top,ihp,antenna eco,0.359,0.000,0.095,0,0,,,"8_antenna on the pnr-top-metal1-signals layout: 1 net listed by the OpenROAD check, 1 diode, 0 nets after; scratch run"
spine-a1-210,2026-12-23,ibe_top,ihp,antenna eco,0.429,0.000,0.075,0,0,,,"attempt 1: TopMetal2 straps 4.8 um at 48 um, signals on TopMetal2; spine 210.08 um, partition 1622.40 um wide; code table west; utilization 42.6%; scratch run"
spine-a1-203,2026-12-23,ibe_top,ihp,global route,,,,1614,,,,"attempt 1 grid; spine 202.52 um, code table beside the centre; overflow at the front end and beside the code table; scratch run"
spine-a1-193,2026-12-23,ibe_top,ihp,global route,,,,1525,,,,"attempt 1 grid; spine 192.74 um, code table west; scratch run"
spine-a1-177,2026-12-23,ibe_top,ihp,global route,,,,4001,,,,"attempt 1 grid; spine 177.18 um; scratch run"
spine-a2-203-guide150,2026-12-23,ibe_top,ihp,global route,,,,1242,,,,"attempt 2: front-end guide 150 um; spine 202.52 um; overflow after repair; scratch run"
spine-a2-189-guide150,2026-12-23,ibe_top,ihp,global route,,,,3372,,,,"attempt 2: front-end guide 150 um; spine 188.96 um; scratch run"
spine-a2-203-sram40,2026-12-23,ibe_top,ihp,global route,-0.488,-94.739,0.083,0,,,,"attempt 2: spine SRAM Metal5 straps at 40 um, code table beside the centre; spine 202.52 um; scan_en budget missed; scratch run"
spine-a2-203-west,2026-12-23,ibe_top,ihp,global route,,,,1260,,,,"attempt 2: code table west, SRAM Metal5 at 40 um; spine 202.52 um; scratch run"
spine-a2-199-west,2026-12-23,ibe_top,ihp,global route,-1.864,-1.864,0.055,0,,,,"attempt 2: code table west, SRAM Metal5 at 40 um; spine 198.74 um; one detoured merger path; scratch run"
spine-a3-203,2026-12-23,ibe_top,ihp,global route,-0.212,-23.197,0.083,0,,,,"attempt 3: result beats over 31 wires; spine 202.96 um; scratch run"
spine-a3-191,2026-12-23,ibe_top,ihp,antenna eco,0.276,0.000,0.111,0,0,,,"attempt 3; spine 191.18 um, partition 1607.52 x 908.00 um at 61.6%; utilization 45.4%; clock eco trial with sg13g2_buf_2 moved the skew from -0.098 to +0.047 ns; scratch run"
spine-a3-184,2026-12-23,ibe_top,ihp,global route,,,,845,,,,"attempt 3; spine 183.62 um; overflow at the front end and beside the code table; scratch run"
spine-a3-170,2026-12-23,ibe_top,ihp,global route,,,,2303,,,,"attempt 3; spine 170.06 um; scratch run"
spine-a3-192-share78,2026-12-23,ibe_top,ihp,global route,,,,,,,,"attempt 3, partition sized for 7.8% growth, 1602.24 x 904.00 um at 62.0%; spine 191.62 um overflowed after repair; scratch run"
spine-a3-195-share74,2026-12-23,ibe_top,ihp,global route,,,,456,,,,"attempt 3, partition sized for 7.4% growth; spine 195.40 um overflowed after antenna repair; scratch run"
spine-a3-199-share78,2026-12-23,ibe_top,ihp,global route,-0.554,-101.675,0.014,0,,,,"attempt 3, 7.8% growth; spine 199.18 um; scratch run"
spine-a3-207-share78,2026-12-23,ibe_top,ihp,antenna eco,0.234,0.000,0.070,0,0,,,"attempt 3, 7.8% growth; spine 207.18 um, partition 61.8%; utilization 42.1%; scratch run"
pnr-spine-203-channel,2026-12-23,ibe_channel,ihp,detailed route,0.231,0.000,0.072,0,0,37246,886325,"kept (ab055e3): partition 1605.60 x 900.00 um, sized for 7.4% growth, 62.2% routed; result beats"
pnr-spine-203-top,2026-12-23,ibe_top,ihp,antenna eco,0.202,0.000,0.084,0,0,7256,304192,"kept (ab055e3): die 3292.32 x 2058.00 um (6.776 mm2), spine 203.40 um; utilization 43.1%; clock eco with one sg13g2_buf_8 a partition, skew -0.011 ns slow, +0.003 ns fast (-0.140 ns at the slow corner before it)"
signoff-spine-203-channel,2026-12-23,ibe_channel,ihp,sign-off,0.628,0.000,0.101,0,0,37288,885696,"make signoff on a clean clone of b85ca50 (layout of ab055e3): SIGNOFF PASS, 30 checks; drop 0.038%; 36.7 mW"
signoff-spine-203-top,2026-12-23,ibe_top,ihp,sign-off,0.865,0.000,0.077,0,0,133189,311920,"same run: SIGNOFF PASS, 31 checks; drop 0.206% / 0.233%; 159.0 mW; flat +0.615 / +0.073 ns; cells of both levels; area is the top's cells and SRAMs"
eco-restart-channel,2026-12-23,ibe_channel,ihp,eco,0.229,0.000,0.072,0,0,37299,885817,"restart ECO on the release 1.0 partition (flow figures): 195 cells added, 184 removed, 0 moved, 0 resized, 321 nets rerouted by the script's count; equal to the changed RTL in both proofs"
eco-restart-channel-layout,2026-12-23,ibe_channel,ihp,sign-off checks,0.628,0.000,0.101,0,0,37299,885817,"ECO configuration, every layout check but the function checks: 23 passed; frozen 7 of 7 with 184 removed cells excepted; sign-off counts 558 nets rerouted; LEF byte-identical"
eco-restart-top-layout,2026-12-23,ibe_top,ihp,sign-off checks,0.867,0.000,0.077,0,0,132981,311920,"ECO configuration on the release 1.0 top with the ECO's partition views: 22 layout checks passed, frozen 22 of 22 with every kind and layer"
release-1.1-channel,2026-12-23,ibe_channel,ihp,sign-off,0.628,0.000,0.101,0,0,37299,885817,"make signoff on a clean clone of d134a7f, one command, exit 0 in 54 min 29 s: SIGNOFF PASS ibe_channel_eco, 31 checks, and its release run; coverage 98.9% / 97.9%; mutants 93.3% / 70.0%; 12 lost shots checked"
release-1.1-top,2026-12-23,ibe_top,ihp,sign-off,0.867,0.000,0.077,0,0,132981,311920,"same run: SIGNOFF PASS ibe_top_eco, 32 checks, and its release run; flat +0.615 / +0.074 ns; drop 0.244% / 0.270% over both levels; sky130 echo output 13 of 13 runs identical; 159.1 mW"
release-1.1-final-channel,2026-12-24,ibe_channel,ihp,sign-off,0.628,0.000,0.101,0,0,37299,885817,"make signoff on a clean clone of bccb9d4, one command, exit 0 in 50 min 49 s: SIGNOFF PASS ibe_channel_eco, 31 checks, and its release run; mutants 93.3% / 75.0% with the config run's ramp"
release-1.1-final-top,2026-12-24,ibe_top,ihp,sign-off,0.867,0.000,0.077,0,0,132981,311920,"same run: SIGNOFF PASS ibe_top_eco, 32 checks, and its release run; flat +0.615 / +0.074 ns; sky130 echo output 13 of 13 runs identical"
correlation-1.1-channel,2026-12-24,ibe_channel,ihp,routed timing,0.519,0.000,0.069,,,,,"release 1.1's partition timed as its flow timed routed stages (flow/correlation_1_1.tcl) against its sign-off run at bccb9d4: worst setup 109.5 ps and hold 67.5 ps off at slow, 74 of the 100 worst setup endpoints in both lists, 284 ps at one endpoint; FAIL"
correlation-1.1-top,2026-12-24,ibe_top,ihp,routed timing,1.011,0.000,0.084,,,,,"release 1.1's top timed the same way: worst setup 143.6 ps off at slow and 118.7 ps in shift at fast, 95 of 100 endpoints in both lists, 190 ps at one endpoint; FAIL"
flat-balance-1.1,2026-12-24,ibe_top,ihp,flat timing,,,,,,,,"make flat-summary on the flat figures and clock balance of release 1.1's make signoff at bccb9d4: partitions 0.147 to 0.170 ns before the spine at slow, 0.159 ns off the stage's own figure; FLAT TIMING FAIL as it must"
pnr-1.2-neighbours,2026-12-24,ibe_top,ihp,routed,-0.510,-17.302,0.106,0,0,,,"first release 1.2 layout, layer capacitance with neighbours on both sides: trees 10 and 16 levels deep, partition insertion 0.4 ns longer, partitions 0.16 ns late at the top; discarded"
pnr-1.2-channel,2026-12-24,ibe_channel,ihp,routed,0.232,0.000,0.084,0,0,37844,535270,"release 1.2 layout, e947f00: estimates +0.345 (placement) and +0.266 (global route) against +0.232 extracted; 62.6% utilization; correlation with sign-off 0.0 ps in every mode and corner"
pnr-1.2-top,2026-12-24,ibe_top,ihp,routed,0.292,0.000,0.118,0,0,8647,168719,"release 1.2 layout, e947f00: global-route estimate +0.249 against -0.474 extracted before the ECO stage, which resized 3 cells and added 6 clock buffers (2, 1, 2, 1); partitions -0.039 to -0.025 ns slow, +0.005 to +0.044 ns fast, flat and stage within 1 ps; correlation 0.1 ps or less"
release-1.2-channel,2026-12-24,ibe_channel,ihp,sign-off,0.232,0.000,0.084,0,0,37844,535270,"make signoff on a clean clone of 77f1a19, one command, exit 0 in 65 min 49 s: SIGNOFF PASS ibe_channel, 30 checks, and its release run; coverage 98.9% / 97.9%; mutants 93.3% / 75.0%; correlation 0.1 ps or less"
release-1.2-top,2026-12-24,ibe_top,ihp,sign-off,0.377,0.000,0.118,0,0,8647,168719,"same run: SIGNOFF PASS ibe_top, 31 checks, and its release run; flat +0.231 / +0.084 ns; partitions -0.039 to +0.044 ns off the spine; drop 0.229% / 0.262% over both levels; sky130 echo output 13 of 13 identical; hand-off within 0.4 ps; Liberty models pending (182 of 5,964 port checks)"
kit-liberty-1.2-channel,2026-12-24,ibe_channel,ihp,sign-off timing,-0.013,-0.013,0.069,,,37844,535270,"release 1.2's routed partition (77f1a19) on the kit's cell Liberty 0.1.4, views written again one corner a session, signoff --only timing by tools/kit_liberty_1_2.sh: 1 endpoint misses, u_correlator.g_lane[0].u_lane.score[0] to u_peak_unit.candidate_clear, 35 stages; SIGNOFF FAIL (slack)"
kit-liberty-1.2-top,2026-12-24,ibe_top,ihp,sign-off timing,0.281,0.000,0.060,,,8647,168719,"same run at the top: own paths +0.281 ns (expect_delay[1] to fail), partition paths by the view's minimum period -0.014 ns; SIGNOFF FAIL (slack); flat timing -0.014 / +0.068 ns, FLAT TIMING FAIL; partitions -0.039 to -0.023 ns slow and +0.004 to +0.042 ns fast off the spine"
pnr-1.3-no-guide-top,2026-12-24,ibe_top,ihp,routed,0.131,0.000,0.105,0,0,,,"first top layout on the kit's views, without the BIST compare guide: +0.275 ns after the tree, +0.046 ns at global route, +0.131 ns routed before the ECO stage (flow mode); the FIFO's capture registers at x = 2,374 to 3,092 um, expect_delay and fail at 846 and 1,041 um; replaced"
pnr-1.3-channel,2026-12-24,ibe_channel,ihp,routed,0.241,0.000,0.096,0,0,36963,528146,"release 1.3 layout on the kit's views: +0.288 ns at global route, +0.241 ns extracted; 62.1% utilization; correlator to candidate_clear +0.412 ns; correlation with sign-off 0.0 ps in every mode and corner"
pnr-1.3-top,2026-12-24,ibe_top,ihp,routed,0.469,0.000,0.082,0,0,8371,167886,"release 1.3 layout with the BIST compare guide: +0.507 ns after the tree, +0.353 ns at global route, +0.396 ns routed before the ECO stage (flow mode), sign-off func +0.469 ns before and after it; collar path +1.686 ns; partitions -0.048 to +0.005 ns slow, +0.043 to +0.051 ns fast; correlation 0.0 ps; 43.3% utilization"
release-1.3-channel,2026-12-24,ibe_channel,ihp,sign-off,0.241,0.000,0.096,0,0,36963,528146,"make signoff on a clean clone of bbb0340, one command, exit 0 in 54 min 55 s: SIGNOFF PASS ibe_channel, 30 checks, and its release run, on the kit's views; coverage 98.9% / 97.9%; mutants 93.3% / 75.0%; correlation 0.0 ps"
release-1.3-top,2026-12-24,ibe_top,ihp,sign-off,0.469,0.000,0.082,0,0,8371,167886,"same run: SIGNOFF PASS ibe_top, 31 checks, and its release run; flat +0.240 / +0.068 ns; partitions -0.048 to +0.051 ns off the spine; drop 0.214% / 0.228% over both levels; sky130 echo output 13 of 13 identical; hand-off within 10.6 ps; Liberty models pending (556 of 5,964 port checks); CI 1,409 s"
pnr-1.4-a-top,2026-12-24,ibe_top,ihp,routed,0.396,0.000,0.082,0,0,,,"first layout with the 1.0 ns limit (repair to 0.8 ns) and the pins within the spine: partition +0.147 ns routed (flow mode); the floorplan check found 1,356 port cells over 100 um at placement: every west port buffer pushed to x = 325 um by the front-end guide, and repeaters that timing-driven placement had put on port nets up to 870 um from the pin; replaced"
pnr-1.4-b-channel,2026-12-24,ibe_channel,ihp,routed,0.013,0.000,0.089,0,0,,,"port nets held from repair at both levels: the partition's scan_en paths fell to +0.013 ns (flow mode); the hold kept to the top; 11 top port cells still over 100 um (repeaters from timing-driven placement); replaced"
pnr-1.4-c-top,2026-12-24,ibe_top,ihp,routed,0.161,0.000,0.082,0,0,,,"a buffer added at 29 pins whose net timing-driven placement had rebuffered; port cells within 98.5 um at placement; routed before the ECO stage 16 pins over 1.0 ns, up to 1.19 ns on hold buffers; the stage gate read -0.012 ns at scan_out[11] in the router's timer after the ECO delayed the partition clocks behind its timing repair; replaced"
pnr-1.4-d-channel,2026-12-24,ibe_channel,ihp,routed,-0.306,-13.350,0.091,0,0,,,"a second transition repair after hold repair at global route, at both levels: the partition's scan enable trees were rebuilt 0.3 ns slower (flow mode); kept to the top; replaced"
pnr-1.4-e-top,2026-12-24,ibe_top,ihp,routed,0.215,0.000,0.071,0,0,,,"ECO stage delays the partition clocks ahead of its timing repair; 0 pins over a limit at both levels; the routed top's floorplan check failed: scan_out_buffer_18 103.3 um from its pin after legalization; replaced"
pnr-1.4-f-top,2026-12-24,ibe_top,ihp,routed,-0.094,-0.094,0.074,0,0,,,"port buffers and scan output buffers fixed once placed, clock pins fixed at the spine's middle: port cells within 53.3 um, but scan_in[8] to u_channel2/scan_in[0] -0.094 ns after the ECO stage, on spans of 0.6 to 0.9 mm driven by sg13g2_buf_1 and buf_2; replaced"
pnr-1.4-h-top,2026-12-24,ibe_top,ihp,routed,-0.264,-4.116,0.093,0,0,,,"trial: the FIFO's capture registers in a guide along the FIFO's pin edge, so that the long wire carries a registered signal: -1.36 ns at global route (scan_in[3] to u_channel0) and -1.15 ns from expect_delay[1] to fail, whose compare logic spread between both ends; -0.264 ns after the ECO stage; rejected"
pnr-1.4-channel,2026-12-24,ibe_channel,ihp,routed,0.219,0.000,0.082,0,0,37905,535413,"release 1.4 layout (trial g): a repeater at least every 400 um; +0.132 ns at global route, +0.079 ns routed in flow mode (scan_en paths), sign-off func +0.219 ns; 62.6% utilization; 0 pins over a limit; correlation with sign-off 0.0 ps"
pnr-1.4-top,2026-12-24,ibe_top,ihp,routed,0.235,0.000,0.094,0,0,11151,193368,"release 1.4 layout (trial g): pins within the spine on Metal3 and Metal5, port cells within 51.9 um of their pins, 0 pins over a limit; +0.100 ns routed in flow mode (scan_en paths), sign-off func +0.235 ns (FIFO B_DOUT[12] to fifo_capture[12]); partitions -0.018 to +0.004 ns slow, +0.003 to +0.011 ns fast; 46.9% utilization; correlation 0.0 ps"
release-1.4-channel,2026-12-24,ibe_channel,ihp,sign-off,0.219,0.000,0.082,0,0,37905,535413,"make signoff on a clean clone of fcc99c3, one command, exit 0 in 63 min 11 s, final DEFs byte-identical to the working build's: SIGNOFF PASS ibe_channel, 30 checks, and its release run; no pin over 1.0 ns at any corner (worst 0.894 ns); correlation 0.0 ps"
release-1.4-top,2026-12-24,ibe_top,ihp,sign-off,0.235,0.000,0.094,0,0,11151,193368,"same run: SIGNOFF PASS ibe_top, 31 checks, and its release run; flat +0.155 / +0.094 ns; partitions -0.018 to +0.011 ns off the spine; drop 0.219% / 0.248% over both levels; port cells within 51.9 um; Liberty models pass at 5,964 port checks; hand-off within 0.11 ps; CI 1,646 s"
pnr-1.5-a-channel,2026-12-24,ibe_channel,ihp,routed,0.045,0.000,0.082,0,0,,,"first layout with release 1.5's clock gates: one 512x64 read pin at 0.07 pF against 0.06 pF, its read flop 210 um from the pin after a detour of the route; the top's pins on the band's last track stood 0.04 um outside it; replaced"
pnr-1.5-b-channel,2026-12-24,ibe_channel,ihp,routed,0.045,0.000,0.082,0,0,,,"a 20% load margin in repair: the same read pin at 0.07 pF, its detour made only in detailed routing; kept, replaced"
pnr-1.5-c-channel,2026-12-24,ibe_channel,ihp,routed,-0.107,-0.690,0.093,0,0,,,"every SRAM read flop put under its pin: the gate enables' registers were clocked 0.45 ns late, the partition view's latest insertion rose to 1.85 ns, the top tapped the partitions 0.46 to 0.50 ns early and four clock buffers left -0.110 ns; scan_en paths -0.107 ns in flow mode; replaced"
pnr-1.5-d-channel,2026-12-24,ibe_channel,ihp,routed,-0.056,-0.270,0.075,0,0,,,"only read flops more than 100 um from their pins moved (21): -0.056 ns (pass_code to the lanes) and a bank clock pin at 0.67 ns against 0.595 ns; replaced"
pnr-1.5-e-top,2026-12-24,ibe_top,ihp,routed,-0.554,-26.600,0.078,0,0,,,"a routed ECO stage at the partition with an SRAM clock buffer (partition -0.051 ns on scan_en), up to eight clock buffers a partition; the top's scan_en short of its crossing bound to the link-domain scan flops by 0.55 ns; replaced"
pnr-1.5-f-top,2026-12-24,ibe_top,ihp,routed,-0.543,-22.200,0.100,0,0,,,"scan_en at 35% of the period at the top and 60% at the partition in flow mode: partition +0.320 ns; the top's ECO repair stopped at -0.543 ns on the FIFO read data to the BIST capture registers, 147% of the cell area free; replaced"
pnr-1.5-g-top,2026-12-24,ibe_top,ihp,routed,0.306,0.000,0.100,0,0,,,"the ECO's repair sized further: top +0.306 / +0.100 ns, partition +0.320 / +0.065 ns; sign-off power 34.084 mW a partition (goal 33.6), 143.34 mW the die; replaced"
pnr-1.5-h-channel,2026-12-24,ibe_channel,ihp,routed,0.093,0.000,0.098,0,0,,,"mask words written back only where a half gained an erasure, echo terms held in pass 1: 33.740 mW a partition; top +0.172 ns; replaced"
pnr-1.5-i-top,2026-12-25,ibe_top,ihp,routed,0.392,0.000,0.087,0,0,10143,184677,"March C- in the BIST controller and first stages found from the RTL in the stitcher: no chain of the top ended on one; the partition, whose RTL is unchanged, gave the recorded figures again (+0.381 / +0.080 ns, 33.244 mW); before the ECO the partitions stood 0.44 to 0.46 ns early at slow and took four or five clock buffers each; sign-off 140.263 mW; kept, release 1.5"
release-1.5-channel,2026-12-25,ibe_channel,ihp,sign-off,0.381,0.000,0.080,0,0,37135,525795,"make signoff on a clean clone of e24a1cd, one command, exit 0 in 58 min 15 s, final DEFs byte-identical to the working build's: SIGNOFF PASS ibe_channel, 30 checks, and its release run; 33.244 mW (goal 33.6); no pin over 1.0 ns (worst 0.857 ns); correlation 0.0 ps; an earlier clean run of 8709d55 passed the same in 41 min 45 s with the Liberty models pending"
release-1.5-top,2026-12-25,ibe_top,ihp,sign-off,0.392,0.000,0.087,0,0,10143,184677,"same run: SIGNOFF PASS ibe_top, 31 checks, and its release run; 140.263 mW the die (goal 146.4); flat +0.380 / +0.060 ns; partitions -0.035 to +0.067 ns off the spine; drop 0.148% / 0.145% over both levels; BIST 15,379 cycles; no chain ends on a synchronizer's first stage; Liberty models within tolerance at all 5,964 port checks with the output arcs from sign-off's timer (39 over, up to 10.4 ps, as the writer gave them)"
