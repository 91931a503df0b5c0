# numbat-ibe

numbat-ibe is the interference-burst excision and reconstruction engine of a
four-channel coded APD lidar receiver. Each channel captures 4,096 samples per
shot, erases foreign pulses, correlates the window against the shot's 32-chip
code at 8 lags a cycle, and keeps the four strongest echoes over up to three
passes. The top merges the four echo lists and sends them on a 100 MHz link.
The design is built for IHP SG13G2 at 125 MHz as four hardened channel
partitions and a top, with a sky130 reference that is only synthesized.

![Top level routed, release 1.3, with the spine's signals](runs/pnr_1_3_top.png)

**Status: release 1.3, a new layout of both levels on the installed IHP kit's
own views (cell Liberty revision 0.1.4, the kit's technology and cell LEFs and
SRAM views), in the flow and in sign-off. The design is not signed off at the
top's utilization target (43.3% against 62%), which stays open in
`signoff/pending`, and the top's Liberty models miss their own check at some
ports (below).** Up to release 1.2 the flow and sign-off read the flow
platform's copies of the views; timed on the kit's Liberty, release 1.2's
partition misses setup by 13 ps (runs/release_1_3.rst). Release 1.3 closes
both levels on the kit's views: every routed stage agrees with sign-off
within 10 ps, the partitions' registers meet the spine's clock within 0.1 ns
at both corners, and the top meets setup before its ECO stage. `make signoff`
ran through as one command in a clean clone of commit bbb0340 and gave
`SIGNOFF PASS ibe_channel` (30 checks) and `SIGNOFF PASS ibe_top` (31 checks),
with their `--release` runs passing too. Every project check passed (scan
flush, reset, the sky130 echo output in 13 of 13 runs, the summed IR drop,
flat timing with the clock balance, the correlation with sign-off, and the
hand-off views within 10.6 ps), except the top Liberty models' own check,
which is listed as pending. The design holds 132,981 logic cells and 18 SRAMs
as placed, in a die of 3,295.20 x 2,059.68 um (6.787 mm2). `signoff/pending`
lists every open item.

## Releases

Each release is rebuilt and signed off from a clean checkout of its own
commit, with an empty build folder.

| Version | Commit | What changed | Rebuild and sign-off |
|---|---|---|---|
| 1.0 | 451669c (layout of ab055e3) | First release | `git checkout 451669c && make signoff`: `SIGNOFF PASS` at both levels, `--release` runs passed (runs/release_1_0.rst) |
| 1.1 | bccb9d4 (documents to 509c1e8) | Restart ECO on the release 1.0 layout: the window bank toggles at every shot start (runs/eco_restart.rst) | `git checkout bccb9d4 && make signoff`: release 1.0 rebuilt, the ECO applied, `SIGNOFF PASS` at both levels with the ECO's configurations, `--release` runs passed (runs/release_1_1.rst) |
| 1.2 | 77f1a19 (documents to 6f57b44) | The ECO folded into `rtl/` and `tb/`; new layout of both levels from a flow with the kit's wire figures and sign-off's extraction; clock balance across the levels at both corners; the block's LEF, Liberty and scan chain table | `git checkout 77f1a19 && make signoff`: `SIGNOFF PASS` at both levels, `--release` runs passed, every project check passed but the block's Liberty models, pending (runs/release_1_2.rst) |
| 1.3 | bbb0340 (documents later) | Every IHP view read from the installed kit, in the flow and sign-off (cell Liberty 0.1.4, the kit's technology LEF); new layout of both levels; the top's BIST compare held under the code table | `make signoff` on a clean clone of bbb0340: `SIGNOFF PASS` at both levels, `--release` runs passed, every project check passed but the block's Liberty models, pending (runs/release_1_3.rst) |

## Targets and results

The figures are those of release 1.3's sign-off runs (runs/release_1_3.rst)
at commit bbb0340, on the kit's views. "Bench" is the top-level testbench's sustained workload,
and "own script" one of the project's checks named in the row.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Setup, slow corner, 125 MHz and 100 MHz | slack >= 0, 3% uncertainty, 5% OCV | +0.241 ns | +0.469 ns; flat +0.240 ns | sign-off `slack`; own script `make flat-timing` |
| Hold, fast and slow corners | slack >= 0, 50 ps uncertainty | +0.096 ns | +0.082 ns; flat +0.068 ns | sign-off `slack`; `make flat-timing` |
| Scan shift, 25 MHz, worst check | slack >= 0 | +10.36 ns | +14.46 ns | sign-off `slack` |
| Routed timing of the flow against sign-off | within 10 ps | 0.0 ps | 0.0 ps, 100 of 100 endpoints in both lists | own script `make correlation` |
| DRC, LVS, router violations, antennas | 0, match, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0 | sign-off `drc`, `lvs`, `routing`, `antenna` |
| Utilization | 62% | 62.1% | 43.3% of the core less the partitions (open, see below) | own script, routed |
| Plain channel between partitions | at most 30 um | | 29.76 um | own floorplan check |
| Static IR drop, per level | 1.5% | 0.028% | VDD 0.186%, VSS 0.201% | sign-off `ir` |
| Static IR drop, both levels per rail | 3% | | VDD 0.214%, VSS 0.228% | own script `make ir-levels` |
| Partition clocks against the spine's | at most 0.1 ns | | -0.048 to +0.005 ns slow, +0.043 to +0.051 ns fast, flat and in the flow alike | own scripts `make pnr-clock-balance`, `make flat-timing` |
| Pass gap | at most 16 cycles | 12 | | bench |
| Pass length, K = 8 | at most 592 cycles | 523 | | bench |
| Echo latency, K = 8 | at most 1,900 cycles | | 1,631 | bench |
| Shot rate per channel, K = 8 | at least 61.0 kHz | | 61.04 kHz | bench |
| Restart sweep | every restart exact | 47 restarts at K = 8 | | bench `test=restart` |
| Shots lost to a reset | lost without a record or count | 12 at K = 8 | | bench `test=reset_outcomes` |
| Die | 7 mm2, 1.6:1 | 1,607.04 x 900.00 um, 1.446 mm2 (goal 1.47) | 3,295.20 x 2,059.68 um (6.787 mm2) | sign-off `goals` |
| Coverage, lines and branches | 90% each | 98.9%, 97.9% | 99.1%, 98.1% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 93.3%, 75.0% | 93.3%, 85.0% | sign-off `mutants` |
| sky130 echo output against IHP | bit-identical | | 13 of 13 runs identical | own script `make reference` |
| Scan chains flushed | every chain | 4 of 4 | 20 of 20 | own script `make scan-flush` |
| Hand-off views against sign-off | equal worst slack | | within 10.6 ps (fast corner), exact at slow; the block's own Liberty models up to 14.4 ps off at 556 of 5,964 port checks (open, see below) | own script `make handoff-check` |
| Power of the workload, typical corner | | 37.2 mW | 161.6 mW with the partitions | sign-off `power` |
| Cells (K = 8) | about 28,000 a partition, 18,000 the top | 32,899 synthesized, 36,963 placed | 4,250 synthesized, 132,981 in both levels | sign-off `size` |

## Release 1.3

Release 1.3 reads every IHP view from the installed kit under `PDK_ROOT`:
the cell Liberty revision 0.1.4 at every corner, the kit's technology and cell
LEFs, its SRAM views, extraction rules and layer map, in the flow, flat
timing, the hand-off views and both sign-off configurations
(`[[corner]]`, `[platform]` and `[[macro]]`). The platform's copies that the
flow and sign-off read before carried cell Liberty 0.1.3, whose tables equal
0.1.4's but whose input pin capacitances are up to 63% smaller, and a
technology LEF with another TopMetal1 pitch and other TopVia rules. The
specification's section Kit views gives the table of differences, written by
`flow/kit_views.py`.

Timed on 0.1.4 by `tools/kit_liberty_1_2.sh`, release 1.2's partition misses
setup by 13 ps, from the correlator into the peak unit's `candidate_clear`,
and flat timing fails. Both levels were laid out again on the kit's views;
that path now has +0.412 ns. The top's BIST compare had run from the code
table at the west end of the spine to the FIFO's capture registers at the
east end and back; a placement guide now holds the compare's registers under
the code table, and the routed top meets setup before its ECO stage (+0.396
ns in the flow's own timing, where release 1.2 read -0.474 ns). runs/release_1_3.rst
gives the runs, the ten worst paths and the table of release 1.2 on the
platform's views, release 1.2 on the kit's Liberty and release 1.3. The RTL
is unchanged.

## RTL

The RTL was frozen at commit 58143f7. It has changed twice since:

- At commit f5d3836, with a reason from the layout: each partition now sends
  its result list as five beats over a 31-wire port, where the parallel result
  register had taken 147 wires from each partition across the top's spine. The
  change was reviewed on the specification and the change alone before it
  landed (design review R4-7 to R4-11), and the bench, coverage, mutants,
  equivalence and the sky130 comparison passed again on it.
- In release 1.2 (commit 77f1a19), with a reason from the interface: release
  1.0 took a shot's window bank from the lowest bit of its shot number, so a
  restart of `CTRL.RUN`, which numbers shots from 0 again, could give the
  restart's first shot the bank that the last shot's third pass still read
  (design review R3-1 and R5-1 to R5-5). The bank is now a toggle of its own at
  every shot start. Release 1.1 carried the change as a functional ECO of the
  routed partition (runs/eco_restart.rst), and release 1.2 folded its RTL and
  bench patches into `rtl/` and `tb/` unchanged. The bench, coverage, mutants,
  equivalence and the sky130 comparison (13 of 13 runs) passed on it.

Release 1.3 changes no RTL.

## Open items

- Utilization of the top is 43.3% of its core less the partition
  footprints, against the specification's 62%. Three attempts moved the spine
  from 237.42 to 203.40 um (runs/spine_attempts.rst): the grids sized from the
  drop budget with the top's signals on TopMetal2, the partition narrowed and
  the code table placed from a count of the wires across each cut, and the
  result lists sent as beats. The spine is set by routing at the front-end
  port registers and beside the code table, and the floorplan's geometry
  allows at most about 52% at the echo FIFO's 165 um (specification, section
  Spine height). It stays in `signoff/pending`.
- The top's Liberty models do not match the top's sign-off run at every port
  within their derived tolerance: 556 of 5,964 port checks are over it, the
  worst by 14.4 ps against 7.3 ps at `scan_out[16]`, nearly all at outputs
  (`handoff_top_liberty` in `signoff/pending`, runs/handoff.rst). Each model
  holds a port net as one lumped capacitance, and the port nets are long: the
  pins stand in a band up to 200 um above and below the spine, where the top
  has no rows, so the port buffers sit a median 350 um from their pins. The
  LEF abstract and the scan chain table pass their checks, and the top timed
  from its netlist and SPEF with the partition's views agrees with sign-off
  within 10.6 ps.
- Equivalence with the control rule passes at the partition with `test_mode`
  held at 0, but not at the top, where the checker counts the scan inputs that
  read synchronizer first stages as readers that the RTL lacks
  (`signoff/pending`, a limit of the checker, tried again on release 1.3). In
  its place `make equivalence` proves the rule on a copy of the top whose scan
  flops have their scan data tied to 0, after checking that each one's scan
  enable follows `scan_en`, and that proof passes (tools/README.rst). The
  proofs with the rule off pass at both levels.
- The partition's estimate of 28,000 cells is exceeded (32,899 synthesized).
  K = 4 would fit it but misses the shot-rate goal, so K = 8 is kept
  (runs/trial_synthesis.rst). The bench passes at K = 4 too.
- The merger relies on the rule that no result beat comes between the beat
  that completes a shot and that shot's last FIFO write. The pass budgets keep
  results at least 784 cycles apart, also across a restart, but the hardware
  does not enforce the rule, and the corrupt case is not tested (design
  review R4-9).
- Mutants that no legal input can show remain at both levels
  (runs/mutants.rst and the sign-off reports).
- The FIFO's read data reaches the BIST capture registers over 32 nets of
  1.6 mm, each driven by one buffer with a slew of 1.5 ns (within the cells'
  2.5 ns limit), in the top's worst path (+0.469 ns).
- TopMetal density rules are not run by sign-off, and the block carries no
  metal fill. The chip's fill must cover it. The block has no spare cells.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It checks the lock, the design description, every bench run, coverage and
mutants at both levels with the sign-off command, runs the bench at K = 4 and
the unit benches, synthesizes both levels, runs the layout flow through
detailed routing and the top's ECO stage with its gate (slack on sign-off's
extraction, router violations, antennas, supplies and the clock balance of
the partitions against the spine), holds the placed levels to their
constraints with the sign-off command's early run and to the floorplan plan
with the project's own check, proves the last netlists equal to the RTL (the
top's control rule on a copy with the scan data tied, and the check case that
refuses a moved scan enable), flushes every scan chain and checks the reset of
the routed netlists, compares the echo output of the sky130 and IHP netlists,
and compares the partition's routed timing with a sign-off run of its slack.
Other targets:

| Target | What it does |
|---|---|
| `make bench` | Every bench run in the simulator, with progress (`LANES=4` for K = 4) |
| `make units` | The unit benches of the correlator, peak unit, pass control and merger, and their bad cases |
| `make synth` | Synthesis of both levels for IHP and sky130 |
| `make pnr` | Layout of both levels through the last stage, with the gate and floorplan check |
| `make pnr-gds` | GDS of both levels |
| `make netlists` | Scan flush, reset from an unknown state, and the sky130 netlist against the IHP netlist |
| `make signoff` | Release 1.3: both levels from a clean checkout to GDS, the whole sign-off run of both levels, the project's own checks across the levels, the routed timing against sign-off, the hand-off views with their checks, then the release runs |
| `make correlation` | The flow's routed timing of both levels against their sign-off runs, in every mode at slow and fast |
| `make ir-levels` | Static drop of both levels summed per rail, from the sign-off runs |
| `make flat-timing` | Flat timing of both levels against the partition's views, with clock latency at every sink and the clock balance of the partitions |
| `make handoff` | Every hand-off view in `build/handoff`, the block's LEF, Liberty and scan table among them, with its manifest |
| `make handoff-check` | The top timed from the hand-off views alone against the sign-off run, and the block's LEF and Liberty against the GDS and the sign-off run |

The build needs the machine's synthesis, layout, simulation and equivalence
tools, OpenROAD, OpenSTA, Verilator, KLayout, the IHP and sky130 kits in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
`tools/` holds everything that names a tool, and `tools/README.rst` lists
their versions and which tool runs each step.

## Documents

- `doc/specification.rst`: function, timing, floorplan, clocking, power and test
- `doc/interface.rst`: ports, registers, packets, records and colliding requests
- `doc/design_review.rst`: the review of the plan and the test that covers each finding
- `doc/memory_map.rst`: each sky130 memory and clock cell with its IHP replacement
- `doc/integration.rst`: the guide for chip integration
- `runs/`: the runs table (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each deciding run
