# numbat-ibe

numbat-ibe is the interference-burst excision and reconstruction engine of a
four-channel coded APD lidar receiver. Each channel captures 4,096 samples per
shot, erases foreign pulses, correlates the window against the shot's 32-chip
code at 8 lags a cycle, and keeps the four strongest echoes over up to three
passes. The top merges the four echo lists and sends them on a 100 MHz link.
The design is built for IHP SG13G2 at 125 MHz as four hardened channel
partitions and a top, with a sky130 reference that is only synthesized.

![Top level routed, 3,292 x 2,058 um, with the spine's TopMetal2 signals](runs/pnr_spine_203_top.png)

**Status: release 1.1, the restart ECO on the release 1.0 layout. The design
is not signed off at the top's utilization target (43.1% against 62%), which
stays open in `signoff/pending`.** Release 1.1 changes the partition by a
functional ECO on its routed layout, so that `CTRL.RUN` can be restarted at
any moment, and leaves the top's layout as it was. `make signoff` ran through
as one command in a clean clone of commit bccb9d4: it rebuilt release 1.0,
applied the ECO, and gave `SIGNOFF PASS ibe_channel_eco` (31 checks) and
`SIGNOFF PASS ibe_top_eco` (32 checks), with their `--release` runs passing
too. The project's own checks passed on the ECO's layout (scan flush, reset,
the sky130 echo output in 13 of 13 runs, the summed IR drop, flat timing, and
the top timed from the hand-off views within 0.6 ps of sign-off)
(runs/release_1_1.rst). The design holds 133,200 cells and 18 SRAMs as placed,
in a die of 3,292.32 x 2,058.00 um (6.78 mm2). `signoff/pending` lists every
open item.

## Releases

| Version | Commit | What changed | Sign-off run |
|---|---|---|---|
| 1.0 | 451669c (layout of ab055e3) | First release | `make signoff-1.0` on a clean clone of b85ca50: `SIGNOFF PASS` at both levels, and `--release` runs passed (runs/release_1_0.rst) |
| 1.1 | bccb9d4 (documents later) | Restart ECO: the window bank toggles at every shot start, and the two-period rule for `CTRL.RUN` is gone (runs/eco_restart.rst) | `make signoff` on a clean clone of bccb9d4: `SIGNOFF PASS` at both levels with the ECO's configurations, `--release` runs passed, every project check passed (runs/release_1_1.rst) |

## Targets and results

The figures are those of release 1.0's sign-off runs (runs/release_1_0.rst),
except where a row names release 1.1, whose ECO moved them by less than
0.1 ns (runs/eco_restart.rst). "Bench" is the top-level testbench's sustained
workload, and "own script" one of the project's checks named in the row.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Setup, slow corner, 125 MHz and 100 MHz | slack >= 0, 3% uncertainty, 5% OCV | +0.628 ns | +0.865 ns; flat +0.615 ns | sign-off `slack`; own script `make flat-timing` |
| Hold, fast and slow corners | slack >= 0, 50 ps uncertainty | +0.101 ns | +0.077 ns; flat +0.073 ns | sign-off `slack`; `make flat-timing` |
| Scan shift, 25 MHz, worst check | slack >= 0 | +10.02 ns (recovery from `rst_n`); release 1.1 +9.96 ns | +14.64 ns | sign-off `slack` |
| DRC, LVS, router violations, antennas | 0, match, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0 | sign-off `drc`, `lvs`, `routing`, `antenna` |
| Utilization | 62% | 62.2% | 43.1% of the core less the partitions (open, see below) | own script, routed |
| Plain channel between partitions | at most 30 um | | 29.76 um | own floorplan check |
| Static IR drop, per level | 1.5% | 0.038% | VDD 0.206%, VSS 0.233% | sign-off `ir` |
| Static IR drop, both levels per rail | 3% | | VDD 0.244%, VSS 0.270% | own script `make ir-levels` |
| Pass gap | at most 16 cycles | 12 | | bench |
| Pass length, K = 8 | at most 592 cycles | 523 | | bench |
| Echo latency, K = 8 | at most 1,900 cycles | | 1,631 | bench |
| Shot rate per channel, K = 8 | at least 61.0 kHz | | 61.04 kHz | bench |
| Die | 7 mm2, 1.6:1 | 1,605.60 x 900.00 um, 1.445 mm2 (goal 1.47) | 3,292.32 x 2,058.00 um, 6.776 mm2 | sign-off `goals` |
| Coverage, lines and branches | 90% each | 98.9%, 97.9% | 99.1%, 98.1% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 93.3%, 70.0%; release 1.1 93.3%, 75.0% | 93.3%, 85.0% | sign-off `mutants` |
| sky130 echo output against IHP | bit-identical | | 13 of 13 runs identical (release 1.1) | own script `make reference` |
| Scan chains flushed | every chain | 4 of 4 | 20 of 20 | own script `make scan-flush` |
| Partition clocks against the spine's | at most 0.1 ns | | -0.011 ns slow, +0.003 ns fast in the flow; 0.17 ns slow in flat timing | own scripts `make pnr-clock-balance`, `make flat-timing` |
| Hand-off views against sign-off | equal worst slack | | within 0.6 ps in every mode | own script `make handoff-check` |
| Power of the workload, typical corner | | 36.7 mW | 159.0 mW with the partitions | sign-off `power` |
| Cells (K = 8) | about 28,000 a partition, 18,000 the top | 32,943 synthesized, 37,288 placed; release 1.1 32,899 and 37,299 | 4,250 synthesized, 133,189 in both levels | sign-off `size` |
| Restart sweep, release 1.1 | every restart exact | 47 restarts at K = 8, 48 at K = 4 | | bench `test=restart` |
| Shots lost to a reset, release 1.1 | lost without a record or count | 12 at K = 8 and K = 4 | | bench `test=reset_outcomes` |

## Release 1.0

Release 1.0 is commit 451669c. Its layout is that of commit ab055e3, and
`make signoff` on a clean clone of commit b85ca50 (the target is now
`make signoff-1.0`) gave `SIGNOFF PASS` at both levels with every project
check passing. The release runs of the sign-off command
(`signoff run --release`) then gave `SIGNOFF PASS ibe_channel` (30 checks)
and `SIGNOFF PASS ibe_top` (31 checks) on the same build
(runs/release_1_0.rst). The top's utilization stayed open at 43.1% against
62%, limited by the routing of the spine and, below 165 um, by the echo FIFO.

## Release 1.1

Release 1.1 is the restart ECO. The frozen sources in `rtl/`, `tb/`,
`constraints/` and `flow/` are those of release 1.0, so that make still
rebuilds its database. `eco/` holds the RTL patch, the test patch and the ECO
scripts, which `make eco` applies to a copy in `build/eco/tree`: it
synthesizes the changed RTL there, compares it with the routed partition,
adds 195 cells and removes 184 without moving a start cell, and routes the
touched nets again. The partition's pins, outline, grid and LEF abstract are
the release's, and the top is the release's layout with the partition's new
views. `signoff/ibe_channel_eco.toml` and `signoff/ibe_top_eco.toml` sign
release 1.1 off with the same limits, a `[frozen]` table against release 1.0
and the ECO's own goals (cells added and removed, the restart sweep, the
shots lost to resets). The
release 1.0 configurations stay for a rebuild of that release.

## RTL

The RTL was frozen at commit 58143f7. It has changed once since, at commit
f5d3836, with a reason from the layout: each partition now sends its result
list as five beats over a 31-wire port, where the parallel result register had
taken 147 wires from each partition across the top's spine. The change was
reviewed on the specification and the change alone before it landed (design
review R4-7 to R4-11), and the bench, coverage, mutants, equivalence and the
sky130 comparison passed again on it.

## Open items

- Utilization of the top is 43.1% of its core less the partition
  footprints, against the specification's 62%. Three attempts moved the spine
  from 237.42 to 203.40 um (runs/spine_attempts.rst): the grids sized from the
  drop budget with the top's signals on TopMetal2, the partition narrowed and
  the code table placed from a count of the wires across each cut, and the
  result lists sent as beats. The spine is now set by routing at the
  front-end port registers and beside the code table, and the floorplan's
  geometry allows at most about 52% at the echo FIFO's 165 um
  (specification, section Spine height). It stays in `signoff/pending`.
- Flat timing with sign-off's parasitics shows the partitions' registers
  clocked 0.17 ns before the spine's at the slow corner and 0.06 ns at the
  fast corner (0.22 ns before the routed top's clock ECO). The ECO judges the
  skew with the flow's extraction, whose via resistances are a tenth of the
  kit's, so it added one buffer a partition where two were needed. Every flat
  path meets timing (design review R4-5).
- Equivalence with the control rule passes at the partition with `test_mode`
  held at 0, but not at the top, where the checker counts the scan inputs that
  read 29 synchronizer first stages as readers that the RTL lacks
  (`signoff/pending`, a limit of the checker, tried again on release 1.1). In
  its place `make equivalence` proves the rule on a copy of the top whose
  1,680 scan flops have their scan data tied to 0, after checking that each
  one's scan enable follows `scan_en`, and that proof passes (tools/README.rst).
  The proofs with the rule off pass at both levels.
- The partition's estimate of 28,000 cells is exceeded (32,943 synthesized).
  K = 4 would fit it but misses the shot-rate goal, so K = 8 is kept
  (runs/trial_synthesis.rst). The bench passes at K = 4 too (37.74 kHz).
- The merger relies on the rule that no result beat comes between the beat
  that completes a shot and that shot's last FIFO write. The pass budgets keep
  results at least 784 cycles apart, also across a restart, but the hardware
  does not enforce the rule, and the corrupt case is not tested (design
  review R4-9).
- Mutants that no legal input can show remain at both levels
  (runs/mutants.rst and the sign-off reports).
- The flow's own timing uses via resistances a tenth of the kit's, because the
  platform's RC script writes them into the database. The sign-off, flat
  timing and hand-off checks read the kit's values, so only the flow's gate
  figures are optimistic.
- TopMetal density rules are not run by sign-off, and the block carries no
  metal fill. The chip's fill must cover it.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It checks the lock, the design description, every bench run, coverage and
mutants at both levels with the sign-off command, runs the unit benches,
synthesizes both levels, runs the layout flow through detailed routing and the
top's ECO stage with its gate (slack, router violations, antennas, supplies
and the clock balance of the partitions against the spine), holds the placed
levels to their constraints with the sign-off command's early run and to the
floorplan plan with the project's own check, proves the last netlists equal
to the RTL (the top's control rule on a copy with the scan data tied, and the
check case that refuses a moved scan enable), flushes every scan chain and checks the reset of the routed
netlists, and compares the echo output of the sky130 and IHP netlists. It then
runs the restart ECO with its gate, its bench runs at K = 8 and K = 4, the
unit benches, the function checks of the ECO's configurations and the
equivalence proofs on the ECO's netlist. Other targets:

| Target | What it does |
|---|---|
| `make bench` | Every bench run in the simulator, with progress (`LANES=4` for K = 4) |
| `make units` | The unit benches of the correlator, peak unit, pass control and merger, and their bad cases |
| `make synth` | Synthesis of both levels for IHP and sky130 |
| `make pnr` | Layout of both levels through the last stage, with the gate and floorplan check |
| `make pnr-gds` | GDS of both levels |
| `make netlists` | Scan flush, reset from an unknown state, and the sky130 netlist against the IHP netlist |
| `make signoff` | Release 1.1: both levels from a clean checkout to GDS, the check that they are release 1.0's, the ECO, the whole sign-off run of both levels with the ECO's configurations, the project's own checks across the levels and the hand-off views with their check, all on the ECO's layout, then the release runs |
| `make signoff-1.0` | The same for release 1.0 with its own configurations |
| `make eco` | The restart ECO in `build/eco/tree`, with its views, pictures and gate |
| `make eco-bench` | Every bench run on the changed RTL at K = 8 and K = 4 |
| `make ir-levels` | Static drop of both levels summed per rail, from the sign-off runs |
| `make flat-timing` | Flat timing of both levels against the partition's views, with clock latency at every sink |
| `make handoff` | Every hand-off view of release 1.1 in `build/handoff`, with its manifest |
| `make handoff-check` | The top timed from the hand-off views alone, against the sign-off run |

The build needs the machine's synthesis, layout, simulation and equivalence
tools, OpenROAD, Verilator, KLayout, the IHP and sky130 kits in `$PDK_ROOT`,
and the `signoff` command, which is the project's sign-off. `tools/` holds
everything that names a tool, and `tools/README.rst` lists their versions and
which tool runs each step.

## Documents

- `doc/specification.rst`: function, timing, floorplan, clocking, power and test
- `doc/interface.rst`: ports, registers, packets, records and colliding requests
- `doc/design_review.rst`: the review of the plan and the test that covers each finding
- `doc/memory_map.rst`: each sky130 memory and clock cell with its IHP replacement
- `doc/integration.rst`: the guide for chip integration
- `runs/`: the runs table (`runs/runs.csv`) and a record of each deciding run
