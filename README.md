# numbat-ibe

numbat-ibe is the interference-burst excision and reconstruction engine of a
four-channel coded APD lidar receiver. Each channel captures 4,096 samples per
shot, erases foreign pulses, correlates the window against the shot's 32-chip
code at 8 lags a cycle, and keeps the four strongest echoes over up to three
passes. The top merges the four echo lists and sends them on a 100 MHz link.
The design is built for IHP SG13G2 at 125 MHz as four hardened channel
partitions and a top, with a sky130 reference that is only synthesized.

![Top level routed, release 1.5, with the spine's signals](runs/pnr_1_5_top.png)

**Status: release 1.5 (commit e24a1cd) is signed off at both levels:
`make signoff` on a clean clone with an empty build folder and an empty HOME
ended with exit 0 in 58 min 15 s, `SIGNOFF PASS` at both levels and in both
`--release` runs, and every project check passed.** It recovers power on the sustained workload (33.24 mW a
partition against 37.35 mW in release 1.4, 140.26 mW the die against
162.76 mW), runs the memory BIST as March C-, and keeps scan chains off the
synchronizers' first stages by finding them from the RTL. The top's
utilization target and the top's controls proof ('tool:') stay open in
`signoff/pending` (see Open items).

## Releases

Each release is rebuilt and signed off from a clean checkout of its own
commit, with an empty build folder.

| Version | Commit | What changed | Rebuild and sign-off |
|---|---|---|---|
| 1.0 | 451669c (layout of ab055e3) | First release | `git checkout 451669c && make signoff`: `SIGNOFF PASS` at both levels, `--release` runs passed (runs/release_1_0.rst) |
| 1.1 | bccb9d4 (documents to 509c1e8) | Restart ECO on the release 1.0 layout: the window bank toggles at every shot start (runs/eco_restart.rst) | `git checkout bccb9d4 && make signoff`: release 1.0 rebuilt, the ECO applied, `SIGNOFF PASS` at both levels with the ECO's configurations, `--release` runs passed (runs/release_1_1.rst) |
| 1.2 | 77f1a19 (documents to 6f57b44) | The ECO folded into `rtl/` and `tb/`; new layout of both levels from a flow with the kit's wire figures and sign-off's extraction; clock balance across the levels at both corners; the block's LEF, Liberty and scan chain table | `git checkout 77f1a19 && make signoff`: `SIGNOFF PASS` at both levels, `--release` runs passed, every project check passed but the block's Liberty models, pending (runs/release_1_2.rst) |
| 1.3 | bbb0340 (documents to 526c811) | Every IHP view read from the installed kit, in the flow and sign-off (cell Liberty 0.1.4, the kit's technology LEF); new layout of both levels; the top's BIST compare held under the code table | `git checkout bbb0340 && make signoff`: `SIGNOFF PASS` at both levels, `--release` runs passed, every project check passed but the block's Liberty models, pending (runs/release_1_3.rst) |
| 1.4 | fcc99c3 (documents to 0a66165) | A 1.0 ns transition limit at both levels; the top's pins within the spine beside their port buffers, each clock entering through a buffer at its pin; new layout of both levels | `make signoff` on a clean clone of fcc99c3: `SIGNOFF PASS` at both levels, `--release` runs passed, every project check passed, the block's Liberty models among them (runs/release_1_4.rst) |
| 1.5 | e24a1cd (later commits change documents and records only) | Clock gating and SRAM write-back from a breakdown of the workload's power; the partition's routed ECO stage; March C- in the memory BIST; synchronizer first stages found from the RTL in the stitcher and the scan check; the block's Liberty output arcs taken from sign-off's timer; new layout of both levels | `make signoff` on a clean clone of e24a1cd: `SIGNOFF PASS` at both levels, `--release` runs passed, every project check passed, the block's Liberty models among them; `git checkout fcc99c3 && make signoff` rebuilds 1.4 (runs/release_1_5.rst) |

## Targets and results

The figures are those of release 1.5's sign-off runs (runs/release_1_5.rst)
at commit e24a1cd, on the kit's views. "Bench" is the top-level testbench's
sustained workload, and "own script" one of the project's checks named in the
row.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Setup, slow corner, 125 MHz and 100 MHz | slack >= 0, 3% uncertainty, 5% OCV | +0.381 ns | +0.392 ns; flat +0.380 ns | sign-off `slack`; own script `make flat-timing` |
| Hold, fast and slow corners | slack >= 0, 50 ps uncertainty | +0.080 ns | +0.087 ns; flat +0.060 ns | sign-off `slack`; `make flat-timing` |
| Scan shift, 25 MHz, worst check | slack >= 0 | +11.02 ns | +14.03 ns | sign-off `slack` |
| Transition, every pin and corner | at most 1.0 ns (SDC) | 0 over, worst 0.857 ns | 0 over, worst 0.849 ns | sign-off `electrical`; own script `make net-report` |
| Routed timing of the flow against sign-off | within 10 ps | 0.0 ps | 0.0 ps, 100 of 100 endpoints in both lists | own script `make correlation` |
| DRC, LVS, router violations, antennas | 0, match, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0 | sign-off `drc`, `lvs`, `routing`, `antenna` |
| Utilization | 62% | 62.3% | 44.1% of the core less the partitions (open, see below) | own script, routed |
| Plain channel between partitions | at most 30 um | | 29.76 um | own floorplan check |
| Top pins and port cells | pins within the spine, port cells within 100 um | | 434 of 434 pins, port cells within 52.9 um | own floorplan check |
| Scan chain ends | no chain ends on a synchronizer's first stage | 4 chains, no synchronizer | 4 chains, none on the 29 first stages | own floorplan and scan check |
| Static IR drop, per level | 1.5% | 0.026% | VDD 0.122%, VSS 0.120% | sign-off `ir` |
| Static IR drop, both levels per rail | 3% | | VDD 0.148%, VSS 0.145% | own script `make ir-levels` |
| Partition clocks against the spine's | at most 0.1 ns | | -0.035 to +0.054 ns slow, +0.028 to +0.067 ns fast, flat and in the flow alike | own scripts `make pnr-clock-balance`, `make flat-timing` |
| Pass gap | at most 16 cycles | 12 | | bench |
| Pass length, K = 8 | at most 592 cycles | 523 | | bench |
| Echo latency, K = 8 | at most 1,900 cycles | | 1,631 | bench |
| Shot rate per channel, K = 8 | at least 61.0 kHz | | 61.04 kHz | bench |
| Restart sweep | every restart exact | 47 restarts at K = 8 | | bench `test=restart` |
| Shots lost to a reset | lost without a record or count | 12 at K = 8 | | bench `test=reset_outcomes` |
| Memory BIST | March C- over the 18 SRAMs, both backgrounds | | 15,379 cycles, at least 15,360 | bench `test=bist` |
| Power of the workload, typical corner | at most 33.6 mW a partition, 146.4 mW the die | 33.24 mW (37.35 in release 1.4) | 140.26 mW with the partitions (162.76) | sign-off `power`, goals |
| Die | 7 mm2, 1.6:1 | 1,604.64 x 896.00 um, 1.438 mm2 (goal 1.47) | 3,290.40 x 2,056.74 um (6.767 mm2) | sign-off `goals` |
| Coverage, lines and branches | 90% each | 98.9%, 97.0% | 99.1%, 97.5% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 96.7%, 70.0% | 86.7%, 80.0% | sign-off `mutants` |
| sky130 echo output against IHP | bit-identical | | 13 of 13 runs identical | own script `make reference` |
| Scan chains flushed | every chain | 4 of 4 | 20 of 20 | own script `make scan-flush` |
| Hand-off views against sign-off | equal worst slack | | within 0.98 ps; the block's Liberty models within tolerance at all 5,964 port checks (worst +3.4 ps against 4.3 ps); every model pin and SDC within 1.0 ns | own scripts `make handoff-check`, `make handoff-limits` |
| Cells (K = 8) | about 28,000 a partition, 18,000 the top | 32,629 synthesized, 37,135 placed | 3,481 synthesized, 10,143 placed, 131,429 logic cells in both levels | sign-off `size` |

## Release 1.5

Release 1.5 recovers power on the sustained workload at both levels. A
breakdown of release 1.4's power by group, unit, clock gate, SRAM and clock
tree level (`make power-breakdown`, runs/power_1_4) showed registers loading
unchanged data, the correlator lanes and the top's front-end registers
clocked in every cycle, and mask words written back unchanged. Clock gates
on those groups and mask write-back of changed words only took a partition
from 37.35 to 33.24 mW (-11.0%) and the die from 162.76 to 140.26 mW
(-13.8%), against goals of 33.6 and 146.4 mW, with the testbench's power
workload unchanged (runs/power_1_5.rst gives every table before and after).
The same release runs the memory BIST as the March C- test that the
specification names, where it had run March X, and finds the synchronizers'
first stages from the RTL hierarchy in the scan stitcher and in the
floorplan and scan check, which had matched a name pattern that no flop
carries (design review R9-1 and R9-2). The block's Liberty models now take
every output's delay tables from sign-off's timer at their index points, since
the model writer's late output arcs stood up to 10 ps pessimistic on outputs
that end long repeater chains (runs/handoff.rst). runs/release_1_5.rst gives the plan,
the review, the trial layouts and the figures before and after.

## Release 1.4

A reading of release 1.3 as a hand-off found that the top's Liberty models
missed their own check, because the port nets were long, and that no
constraint bounded the slew. Release 1.4 sets `set_max_transition 1.0` in
every mode's SDC at both levels, which sign-off's electrical check holds at
every corner, and the flow repairs to 0.8 ns with a repeater at least every
400 um. The top's pins stand within the spine on Metal3 and Metal5, where the
spine's rows reach the edge, each port's buffer is placed and fixed at its
pin, and each clock enters through a buffer beside its pin. A review of the
plan before the layout found seven more faults, each fixed and covered
(design review R7-3 to R7-9). The FIFO's read path into the BIST capture
registers, buffered along its 1.6 mm within the limit, fell from +0.469 to
+0.235 ns and stays the top's worst path. runs/release_1_4.rst gives the
release 1.3 measurement, the trial layouts and the before and after tables.
The RTL is unchanged.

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

The RTL was frozen at commit 58143f7. It changed twice before release 1.5:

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

Releases 1.3 and 1.4 change no RTL. Release 1.5 changes it for power, each
change with a reason from the breakdown of release 1.4's workload power
(runs/release_1_5.rst), reviewed on the requirements, the specification and
the plan before it landed (design review R8-1 to R8-4). The bench, coverage,
mutants, equivalence and the sky130 comparison passed on it, and the power
changes leave the testbench unchanged:

- The top's front-end sample registers load only while their channel's
  `fe_blank` is low (256 registers loaded the bench's random data in every
  cycle, 2.4 mW, with 2.4 mW more in the nets into the partitions).
- The correlator lanes' registers are clocked only while a lag group is in
  their stages (688 registers in every cycle, 67% of them carrying a group).
- The link output's record slots load on their own writes and its beat on a
  load (256 registers clocked in every link cycle, 1.0 mW).
- The bank code and number and the configuration registers take the top's
  held buses in the cycle after their strobes, which removes 62 registers,
  and load only then (216 registers that loaded unchanged data, 1.0 mW).
- The top's shot code, code-table data, merger push word, FIFO word, held
  configuration word and BIST capture registers load only when their data is
  used (each loaded unchanged data in nearly every cycle).
- The pass control's settings and pass maxima, the peak unit's verdict, the
  window writer, the SRAM collar's BIST registers, the residual's word
  registers, the input's window counter and the correlator's group counter
  are clocked only in their active cycles.
- A pass writes a mask word back only where a half gained an erasure (256
  writes a pass, most of them unchanged, 1.25 mW in the mask banks).
- The residual stage's echo terms load only in the passes that erase.

Release 1.5 also changes the BIST controller, with a reason from the
specification: it ran four elements and six operations a word (March X)
under the name March C-, which misses the coupling faults that March C-
detects (design review R9-1). It now runs the six elements of March C-, ten
operations a word, and `bist_done` rises 15,379 cycles after the start edge
(9,235 before). The locked bench's `test=bist` holds the test to at least
15,360 cycles; the bench, equivalence, coverage and mutants passed on it.

## Open items

- Utilization of the top is 44.1% of its core less the partition
  footprints (46.9% in release 1.4, before clock gating removed cells),
  against the specification's 62%. Three attempts moved the spine
  from 237.42 to 203.40 um (runs/spine_attempts.rst; 211.40 um in release
  1.5, whose partition is smaller): the grids sized from the
  drop budget with the top's signals on TopMetal2, the partition narrowed and
  the code table placed from a count of the wires across each cut, and the
  result lists sent as beats. The spine is set by routing at the front-end
  port registers and beside the code table, and the floorplan's geometry
  allows at most about 57% at the echo FIFO's 165 um (specification, section
  Spine height). It stays in `signoff/pending`.
- Equivalence with the control rule passes at the partition with `test_mode`
  held at 0, but not at the top, where the checker counts the scan inputs that
  read synchronizer first stages as readers that the RTL lacks
  (`signoff/pending`, a limit of the checker, tried again on releases 1.3,
  1.4 and 1.5). In its place `make equivalence` proves the rule on a copy of the top whose scan
  flops have their scan data tied to 0, after checking that each one's scan
  enable follows `scan_en`, and that proof passes (tools/README.rst). The
  proofs with the rule off pass at both levels.
- The partition's estimate of 28,000 cells is exceeded (32,629 synthesized).
  K = 4 would fit it but misses the shot-rate goal, so K = 8 is kept
  (runs/trial_synthesis.rst). The bench passes at K = 4 too.
- The merger relies on the rule that no result beat comes between the beat
  that completes a shot and that shot's last FIFO write. The pass budgets keep
  results at least 784 cycles apart, also across a restart, but the hardware
  does not enforce the rule, and the corrupt case is not tested (design
  review R4-9).
- Mutants that no legal input can show remain at both levels
  (runs/mutants.rst and the sign-off reports). Three survivors of release
  1.5 are weaknesses of the testbench, which is locked, and stay listed
  misses: the window writer's gate enable with `mask_valid` inverted (design
  review R8-10), the drop counter's saturated value, which needs 63 dropped
  shots in a row, and a collar's `bist_wide` stuck at 1, which only a faulty
  mask SRAM would show.
- The FIFO's read data reaches the BIST capture registers over 32 nets of
  1.6 mm, buffered within the 1.0 ns limit, in the top's worst path
  (+0.392 ns in release 1.5, +0.235 ns in 1.4 and +0.469 ns with one buffer a
  net in release 1.3). Holding
  the capture registers at the FIFO, so that the long wire carries a
  registered signal, missed by 1.15 ns at global route, because the RTL forms
  one mismatch from both SRAMs' compares.
- The 20% transition repair margin is kept from experience, not derived from
  a measured ratio of routed to estimated transitions. The stage gate and
  sign-off show no pin over 1.0 ns.
- TopMetal density rules are not run by sign-off, and the block carries no
  metal fill. The chip's fill must cover it. The block has no spare cells.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It checks the lock, the design description, every bench run, coverage and
mutants at both levels with the sign-off command, runs the bench at K = 4 and
the unit benches, synthesizes both levels, runs the layout flow through
detailed routing and the top's ECO stage with its gate (slack on sign-off's
extraction, transitions, router violations, antennas, supplies and the clock
balance of the partitions against the spine), holds the placed levels to
their constraints with the sign-off command's early run and to the floorplan
plan with the project's own check, which also holds the routed top's pins
within the spine and its port cells within 100 um of their pins and every
scan chain's end off a synchronizer's first stage, proves the last netlists
equal to the RTL (the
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
| `make signoff` | Release 1.5: both levels from a clean checkout to GDS, the whole sign-off run of both levels, the project's own checks across the levels, the routed timing against sign-off, the hand-off views with their checks, then the release runs |
| `make correlation` | The flow's routed timing of both levels against their sign-off runs, in every mode at slow and fast |
| `make ir-levels` | Static drop of both levels summed per rail, from the sign-off runs |
| `make flat-timing` | Flat timing of both levels against the partition's views, with clock latency at every sink and the clock balance of the partitions |
| `make handoff` | Every hand-off view in `build/handoff`, the block's LEF, Liberty and scan table among them, with its manifest |
| `make handoff-check` | The top timed from the hand-off views alone against the sign-off run, the block's LEF and Liberty against the GDS and the sign-off run, and every hand-off model and SDC against the 1.0 ns transition limit |
| `make net-report` | Nets over 0.5, 0.75, 1.0 and 1.5 ns at every corner of both levels, the ten worst of each, and each top port's distance from its pin to its cells, on sign-off's extraction |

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
