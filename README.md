# numbat-ibe

numbat-ibe is the interference-burst excision and reconstruction engine of a
four-channel coded APD lidar receiver. Each channel captures 4,096 samples per
shot, erases foreign pulses, correlates the window against the shot's 32-chip
code at 8 lags a cycle, and keeps the four strongest echoes over up to three
passes. The top merges the four echo lists and sends them on a 100 MHz link.
The design is built for IHP SG13G2 at 125 MHz as four hardened channel
partitions and a top, with a sky130 reference that is only synthesized.

![Top level routed, 3,346 x 2,092 um](runs/pnr_die_7mm2_top.png)

**Status: both levels pass sign-off; one target, the top's utilization, is
open.** At commit 56e3137 the whole sign-off run gave `SIGNOFF PASS` for the
partition `ibe_channel` (28 checks) and then for the top `ibe_top` (30
checks), and the project's own checks across the levels passed: flat timing,
the summed IR drop, the scan flush of all 20 chains, the reset of the routed
netlists from an unknown state, and the sky130 netlist's echo output,
bit-identical to the IHP netlist's. The design holds 133,980 cells and 18
SRAMs as placed, in a die of 3,346.08 x 2,091.60 um.

The RTL is frozen at commit 58143f7 (see "RTL freeze" below). `signoff/pending`
lists every open item.

## Targets and results

Figures come from the whole sign-off runs of commit 56e3137 (RTL of 58143f7,
K = 8) unless the row says otherwise: `runs/signoff_channel.rst` and
`runs/signoff_top.rst`. "Bench" is the top-level testbench's sustained
workload, and "own script" one of the project's checks named in the row.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Setup, slow corner, 125 MHz and 100 MHz | slack >= 0, 3% uncertainty, 5% OCV | +0.652 ns | +0.551 ns; flat +0.638 ns | sign-off `slack`; own script `make flat-timing` |
| Hold, fast and slow corners | slack >= 0, 50 ps uncertainty | +0.113 ns | +0.058 ns; flat +0.058 ns | sign-off `slack`; `make flat-timing` |
| Scan shift, 25 MHz | slack >= 0 | +10.467 ns | +15.08 ns flat | sign-off `slack`; `make flat-timing` |
| DRC, LVS, router violations, antennas | 0, match, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0 | sign-off `drc`, `lvs`, `routing`, `antenna` |
| Utilization | 62% | 62.0% | 37.8% of the core less the partitions (open, see below) | own script, routed |
| Plain channel between partitions | at most 30 um | | 29.76 um | own floorplan check |
| Static IR drop, per level | 1.5% | 0.018% | 0.054% | sign-off `ir` |
| Static IR drop, both levels per rail | 3% | | VDD 0.071%, VSS 0.070% | own script `make ir-levels` |
| Pass gap | at most 16 cycles | 12 | | bench |
| Pass length, K = 8 | at most 592 cycles | 523 | | bench |
| Echo latency, K = 8 | at most 1,900 cycles | | 1,626 | bench |
| Shot rate per channel, K = 8 | at least 61.0 kHz | | 61.04 kHz | bench |
| Die | 7 mm2, 1.6:1 | | 6.999 mm2, 3,346.08 x 2,091.60 um | floorplan |
| Coverage, lines and branches | 90% each | 98.9%, 97.8% | 99.1%, 98.0% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 93.3%, 70.0% | 93.3%, 85.0% | sign-off `mutants` |
| sky130 echo output against IHP | bit-identical | | 10 of 10 runs identical | own script `make reference` |
| Scan chains flushed | every chain | 4 of 4 | 20 of 20 | own script `make scan-flush` |
| Power of the workload, typical corner | | 36.8 mW | 160.0 mW with the partitions | sign-off `power` |
| Cells (K = 8) | about 28,000 a partition, 18,000 the top | 33,072 synthesized, 37,958 placed | 4,261 synthesized, 9,447 placed | sign-off `size` |

## RTL freeze

The RTL was frozen at commit 58143f7, whose last change held the crossed
resets off in test mode after the top's first sign-off run. At freeze the die
is 3,346.08 x 2,091.60 um (6.999 mm2, 1.6:1), each partition 1,632.48 x
900.00 um and the spine 237.42 um high, with 29.76 um between the partition
columns. Utilization, measured by the flow's own script on the routed levels,
is 62.0% in the partition and 37.8% in the top's core less the partition
footprints. Lines and branches are covered at 98.9% and 97.8% (partition) and 99.1% and 98.0% (top), and the
mutant check passes at both levels. Every later RTL change needs a reason from
a report, a review finding or a failing test, and CI checks coverage from the
freeze on.

## Open items

- Utilization of the top is 37.8% of its core less the partition footprints,
  against the plan's 62%. The spine is set by routing beside the code table,
  not by its cells: at 207 um global routing overflowed, at 221 um setup
  missed by 0.066 ns, and 237.42 um routes and meets timing
  (runs/pnr_size.rst, runs/pnr_die_7mm2.rst). It stays in `signoff/pending`.
- The partition's estimate of 28,000 cells is exceeded (33,072 synthesized).
  K = 4 would fit it but misses the shot-rate goal, so K = 8 is kept
  (runs/trial_synthesis.rst). The bench passes at K = 4 too (37.74 kHz).
- Flat timing shows the partitions' registers clocked about 0.22 ns before the
  spine's at the slow corner (2.25 against 2.47 ns) where the plan aligns
  them. Every flat path meets timing, so it is only listed here.
- Mutants that no legal input can show remain at both levels
  (runs/mutants.rst and the sign-off reports).
- Equivalence runs with the control rule off at both levels, so glitches on
  clocks and resets are not checked there.
- Restarting the run bit less than two shot periods after stopping it can
  corrupt the last shot's records, because the restart writes the bank that
  shot's third pass still reads. The interface forbids it, and the bench
  tests the earliest legal restart (runs/restart_rule.rst). The first rule,
  one period, failed that test at both K. The design itself still needs the
  rule (R3-1).
- The routed partition stands at 62.0%, so any growth of its netlist would
  take it over the plan's figure.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It checks the lock, the design description, every bench run, coverage and
mutants at both levels with the sign-off command, synthesizes both levels,
runs the layout flow through detailed routing and the top's antenna stage with
its gate, holds the placed levels to their constraints with the sign-off
command's early run and to the floorplan plan with the project's own check,
proves the last netlists equal to the RTL, flushes every scan chain and
checks the reset of the routed netlists, and compares the echo output of the
sky130 and IHP netlists. Other targets:

| Target | What it does |
|---|---|
| `make bench` | Every bench run in the simulator, with progress (`LANES=4` for K = 4) |
| `make synth` | Synthesis of both levels for IHP and sky130 |
| `make pnr` | Layout of both levels through the last stage, with the gate and floorplan check |
| `make pnr-gds` | GDS of both levels |
| `make netlists` | Scan flush, reset from an unknown state, and the sky130 netlist against the IHP netlist |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off run of the partition and then of the top, then `ir-levels`, `flat-timing`, `netlists` and `handoff` |
| `make ir-levels` | Static drop of both levels summed per rail, from the sign-off runs |
| `make flat-timing` | Flat timing of both levels against the partition's views, with clock latency at every sink |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and the SDC of each mode in `build/handoff` |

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
- `doc/integration.rst`: notes for chip integration
- `runs/`: the runs table (`runs/runs.csv`) and a record of each deciding run
