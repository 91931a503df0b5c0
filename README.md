# numbat-ibe

numbat-ibe is the interference-burst excision and reconstruction engine of a
four-channel coded APD lidar receiver. Each channel captures 4,096 samples per
shot, erases foreign pulses, correlates the window against the shot's 32-chip
code at 8 lags a cycle, and keeps the four strongest echoes over up to three
passes. The top merges the four echo lists and sends them on a 100 MHz link.
The design is built for IHP SG13G2 at 125 MHz as four hardened channel
partitions and a top, with a sky130 reference that is only synthesized.

![Top level routed](runs/pnr_clock_gated_rtl.png)

**Status: not signed off.** Both levels are synthesized, placed, clock-treed
and routed at full size to GDS, with positive setup and hold at the slow and
fast corners and no router violation. The partition `ibe_channel` passed every
check of its whole sign-off run, but that run ended FAIL on two stale pending
rows, since removed, and has not been repeated (runs/signoff_channel.rst). The
top's whole run has not been made yet, so the design is not signed off.
`signoff/pending` lists every open item.

## Targets and results

Figures come from commit 0c8dbb6 (RTL of b35a46a, K = 8) unless the row
says otherwise. "Bench" is the top-level testbench's sustained workload,
"flow" the layout flow's own timing with its extraction, and "sign-off" the
`signoff` command.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Setup, slow corner, 125 MHz and 100 MHz | slack >= 0 with 3% uncertainty, 5% OCV | +0.550 ns | +0.052 ns | sign-off `slack` (run `pnr-clock-gated-*`) |
| Hold, fast and slow corners | slack >= 0 with 50 ps uncertainty | +0.116 ns | +0.086 ns | sign-off `slack` |
| Router violations, antennas | 0 | 0, 0 | 0, 0 | flow gate, CI |
| Utilization | 62% | 61.2% | 36.9% of the die less the partitions | project's own script, routed |
| Plain channel between partitions | at most 30 um | | 29.76 um | floorplan (run `pnr-size`) |
| Static IR drop | 3% per rail, 1.5% per level | 0.02% (fed at its own TopMetal1 pins) | not run | sign-off `ir` |
| Pass gap | at most 16 cycles | 12 | | bench |
| Pass length | at most 592 cycles | 523 | | bench (design's own counters) |
| Echo latency, K = 8 | at most 1,900 cycles | | 1,626 | bench |
| Shot rate per channel | at least 61.0 kHz | | 61.04 kHz | bench |
| Die plan | 7 mm2, 1.6:1 | | 7.07 mm2, 3,363 x 2,102 um | floorplan; 1% over, see below |
| Cells (K = 8) | about 28,000 per partition | 32,494 synthesized | 4,029 synthesized | trial synthesis |

Open items, each in `signoff/pending` or below:

- The top's whole sign-off run, flat timing across the levels, the scan shift
  simulation through every chain, the four-state netlist simulation and the
  sky130 netlist against the IHP netlist (requirement 8) have not been run.
- The die is 7.07 mm2, 1% over the plan's 7 mm2. A 221 um spine reaches
  7.00 mm2 but misses setup by 0.066 ns (run `pnr-spine-221`).
- The partition is 32,494 cells against the estimate of 28,000. K = 4 would fit
  the estimate but miss the shot-rate and pass-length goals, so K = 8 is kept
  (runs/trial_synthesis.rst).
- Mutants that no legal input can show remain: at the top the sequencer's read
  delay reset, the mask bank's read enable on writes, two BIST capture terms
  and the pending bank select; in the partition the pass control's busy flag
  and the code register's clock gate. Their reasons are in runs/mutants.rst.
- Equivalence runs with the control rule off at both levels, so glitches on
  clocks and resets are unchecked there.
- Restarting the run bit within one shot period of stopping it shares a bank
  with the last shot's third pass; the interface forbids it, and the design
  review lists it as open.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It checks the lock, the design description and every bench run at both levels
with the sign-off command, synthesizes both levels, runs the layout flow as far
as it goes, holds the placed levels to their constraints with the sign-off
command's early run and to the floorplan plan with the project's own check, and
proves the last netlists equal to the RTL. Other targets:

| Target | What it does |
|---|---|
| `make bench` | Every bench run in the simulator, with progress |
| `make synth` | Synthesis of both levels for IHP and sky130 |
| `make pnr` | Layout of both levels, through the last stage the flow has |
| `make signoff` | The whole sign-off run of the partition and then of the top |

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
