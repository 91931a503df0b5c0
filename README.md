# numbat-ibe

numbat-ibe is the interference-burst excision and reconstruction engine of a
four-channel coded APD lidar receiver. Each channel captures 4,096 samples per
shot, erases foreign pulses, correlates the window against the shot's 32-chip
code at 8 lags a cycle, and keeps the four strongest echoes over up to three
passes. The top merges the four echo lists and sends them on a 100 MHz link.
The design is built for IHP SG13G2 at 125 MHz as four hardened channel
partitions and a top, with a sky130 reference that is only synthesized.

![Top level routed, 3,292 x 2,058 um, with the spine's TopMetal2 signals](runs/pnr_spine_203_top.png)

**Status: both levels pass sign-off; the top's utilization target stays
open.** `make signoff` on a clean clone of commit b85ca50 (layout of commit
ab055e3) gave `SIGNOFF PASS` for the partition `ibe_channel` (30 checks) and
then for the top `ibe_top` (31 checks), and the project's own checks across
the levels passed: flat timing, the summed IR drop, the scan flush of all 20
chains, the reset of the routed netlists from an unknown state, the sky130
netlist's echo output, bit-identical to the IHP netlist's, and the timing of
the top from the hand-off views (runs/signoff_top.rst,
runs/signoff_channel.rst). The design holds 133,189 cells and 18 SRAMs as
placed, in a die of 3,292.32 x 2,058.00 um (6.78 mm2). Later commits change
documents and records only. `signoff/pending` lists every open item.

## Targets and results

"Bench" is the top-level testbench's sustained workload, and "own script" one
of the project's checks named in the row.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Setup, slow corner, 125 MHz and 100 MHz | slack >= 0, 3% uncertainty, 5% OCV | +0.628 ns | +0.865 ns; flat +0.615 ns | sign-off `slack`; own script `make flat-timing` |
| Hold, fast and slow corners | slack >= 0, 50 ps uncertainty | +0.101 ns | +0.077 ns; flat +0.073 ns | sign-off `slack`; `make flat-timing` |
| Scan shift, 25 MHz | slack >= 0 | +12.62 ns | +14.64 ns | sign-off `slack` |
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
| Mutants caught, all and control | 85%, 70% | 93.3%, 70.0% | 93.3%, 85.0% | sign-off `mutants` |
| sky130 echo output against IHP | bit-identical | | 10 of 10 runs identical | own script `make reference` |
| Scan chains flushed | every chain | 4 of 4 | 20 of 20 | own script `make scan-flush` |
| Partition clocks against the spine's | at most 0.1 ns | | -0.011 ns slow, +0.003 ns fast in the flow; 0.17 ns slow in flat timing | own scripts `make pnr-clock-balance`, `make flat-timing` |
| Hand-off views against sign-off | equal worst slack | | within 0.6 ps in every mode | own script `make handoff-check` |
| Power of the workload, typical corner | | 36.7 mW | 159.0 mW with the partitions | sign-off `power` |
| Cells (K = 8) | about 28,000 a partition, 18,000 the top | 32,943 synthesized, 37,288 placed | 4,250 synthesized, 133,189 in both levels | sign-off `size` |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layout is that of commit
ab055e3, and `make signoff` on a clean clone of commit b85ca50 gave
`SIGNOFF PASS` at both levels with every project check passing. The
release runs of the sign-off command (`signoff run --release`) then gave
`SIGNOFF PASS ibe_channel` (30 checks) and `SIGNOFF PASS ibe_top` (31
checks) on the same build (runs/release_1_0.rst). Signed off are both levels
at 125 MHz and 100 MHz in every mode at the slow, typical and fast corners,
with DRC, LVS, antennas, the grid and IR drop, the hand-off views and the
sky130 reference. The top's utilization stays open at 43.1% against 62%,
limited by the routing of the spine and, below 165 um, by the echo FIFO.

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
  (`signoff/pending`, a limit of the checker). The proofs with the rule off
  pass at both levels.
- The partition's estimate of 28,000 cells is exceeded (32,943 synthesized).
  K = 4 would fit it but misses the shot-rate goal, so K = 8 is kept
  (runs/trial_synthesis.rst). The bench passes at K = 4 too (37.74 kHz).
- The merger relies on the rule that no result beat comes between the beat
  that completes a shot and that shot's last FIFO write. The pass budgets keep
  results at least 784 cycles apart, but the hardware does not enforce the
  rule, and the corrupt case is not tested (design review R4-9). No top-level
  test puts a reset inside a partition's result beats (R4-11).
- Restarting the run bit less than two shot periods after stopping it can
  corrupt the last shot's records, so the interface forbids it and the bench
  tests the earliest legal restart (runs/restart_rule.rst, design review R3-1).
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
to the RTL, flushes every scan chain and checks the reset of the routed
netlists, and compares the echo output of the sky130 and IHP netlists. Other
targets:

| Target | What it does |
|---|---|
| `make bench` | Every bench run in the simulator, with progress (`LANES=4` for K = 4) |
| `make units` | The unit benches of the correlator, peak unit, pass control and merger, and their bad cases |
| `make synth` | Synthesis of both levels for IHP and sky130 |
| `make pnr` | Layout of both levels through the last stage, with the gate and floorplan check |
| `make pnr-gds` | GDS of both levels |
| `make netlists` | Scan flush, reset from an unknown state, and the sky130 netlist against the IHP netlist |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off run of the partition and then of the top, then the project's own checks across the levels and the hand-off views with their check |
| `make ir-levels` | Static drop of both levels summed per rail, from the sign-off runs |
| `make flat-timing` | Flat timing of both levels against the partition's views, with clock latency at every sink |
| `make handoff` | Every hand-off view in `build/handoff` with its manifest |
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
