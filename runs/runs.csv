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
