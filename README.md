# numbat-ibe

numbat-ibe is the interference-burst excision and reconstruction engine of a
four-channel coded APD lidar receiver. Each channel captures 4,096 samples per
shot, erases foreign pulses, correlates the window against the shot's 32-chip
code at 8 lags a cycle, and keeps the four strongest echoes over up to three
passes. The top merges the four echo lists and sends them on a 100 MHz link.
The design is built for IHP SG13G2 at 125 MHz as four hardened channel
partitions and a top, with a sky130 reference that is only synthesized.

![Top level placed](runs/pnr_top_place.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size. Clock trees, routing, GDS and the whole sign-off run are still open.

## Targets and results

FIGURES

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
