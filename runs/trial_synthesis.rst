Trial synthesis
===============

The first synthesis of the full RTL sets the number of correlator lanes. The
rule is that ``LANES`` (K) takes whichever of its two legal values, 4 and 8,
brings the channel partition nearest to about 28,000 cells. The partition was
therefore built at K = 8 and at K = 4 on both kits, and the top once, with the
partition as a black box. The figures below are from the RTL of commit
0f473fc, which registers the residual correction a stage earlier. The first
run, on the RTL as it stood about an hour before, is compared at the end.

What was run
------------

Each level was synthesized with ``tools/synth.tcl`` at the slow corner under
the functional constraints, first flat (the netlist that layout reads) and then
with the units kept apart to count their cells. The K = 4 runs read a copy of
the package with ``LANES = 4`` from outside the repository. The K = 8 builds
are ``make synth``, and the K = 4 builds run the synthesis script with the
arguments ``ihp channel out=K4 package=K4/ibe_pkg.sv`` (and ``units`` for the
count), and the same two runs for sky130. Cell counts leave out buffers and tie
cells. Slack is the synthesis tool's timing with ideal clocks and wire loads by
fan-out, before any repair.

Partition
---------

==================  ==========  ==========  =============  =============
Unit                IHP, K = 8  IHP, K = 4  sky130, K = 8  sky130, K = 4
==================  ==========  ==========  =============  =============
Correlator          23,965      12,893      24,823         13,451
Residual stage      3,579       3,590       2,925          2,954
Peak unit           2,599       2,040       2,350          1,696
Detector            2,051       2,049       1,346          1,270
SRAM collar         514         526         691            698
Pass control        477         478         447            451
Input register      407         411         403            397
Registers           217         217         165            166
Window writer       118         115         95             103
Gain and blanking   17          17          17             17
Partition glue      318         215         426            417
Level               34,262      22,551      33,686         21,620
==================  ==========  ==========  =============  =============

The flat netlist and the build with kept units agree within two cells.

================================  ==========  ==========
IHP partition                     K = 8       K = 4
================================  ==========  ==========
Registers                         3,152       2,781
Cell area, SRAMs aside (um2)      462,681     333,717
SRAM area (um2)                   356,459     356,459
Worst setup slack (ns)            -0.79       -0.63
Total negative slack (ns)         -52.2       -11.5
================================  ==========  ==========

At K = 8 the worst IHP path runs from a lane's score register
(``u_correlator.g_lane[1].u_lane.score[17]``) to
``u_peak_unit.candidate_clear``, the one-cycle loop of the echo list. At
K = 4 it runs inside a lane, from ``chips_a[5]`` to ``carry_b[11]``. The
tool's own layout estimate calls both builds met, with 0.13 and 0.12 ns to
spare, so these misses are expected to close in placement repair, but they
are the first paths to watch. sky130 misses by 2.1 ns, which is expected for
the slower kit and is not a target.

Top
---

===========================  ===========  ============
Unit                         IHP          sky130
===========================  ===========  ============
Echo merger                  1,372        1,272
Link output                  897          460
Front-end port registers     284          284
Echo FIFO                    278          302
Configuration decoder        261          161
Shot sequencer               233          185
Top registers                232          128
BIST controller              216          196
BIST collar                  120          115
Code table                   53           88
Reset control                15           15
Top glue                     68           168
Level                        4,029        3,374
Registers                    1,684        1,684
Worst setup slack (ns)       1.35         -1.09
===========================  ===========  ============

The top is far below the 18,000 cells of the estimate. Its paths into and out
of the partitions rest on the tool's guess of 40% of the period inside the
black box, so its slack is an estimate until it is timed against the
partition's views.

Choice of K
-----------

====================  ============  ============
IHP partition         K = 8         K = 4
====================  ============  ============
Cells                 34,262        22,551
Distance from 28,000  6,262 above   5,449 below
====================  ============  ============

By the size rule alone, K = 4 is the nearer, by 813 cells, about 2% of the
partition. That margin is within what a change of synthesis settings moves
(``-effort high`` took 26 cells off the K = 8 build), and on sky130 the order
is the other way (5,686 above against 6,380 below).

K = 8 is kept. The specification's goals are stated at K = 8. At K = 4 the
shot period is 3,312 cycles, a shot rate of 38 kHz against the goal of
61.0 kHz, and a pass takes up to 1,104 cycles against the goal of 592. Those
goals are never relaxed, and the size rule was meant only to choose between
two values that both meet them. At K = 8 the partition stays well within the
planned size of the sign-off limits (56,000 cells, with synthesis allowed 1.5
times that). The cost is area. The partition is about 22% over the 28,000-cell
estimate, which makes the die larger than the specification's 7 mm2 unless the
outline is packed nearer its utilization target (records Channel partition
placed and Die size).

First run against this one
--------------------------

The first run, on the RTL before commit 0f473fc, gave a wider margin for
K = 4. Registering the residual correction earlier took 1,418 cells off the
residual stage, and the correlator lost 1,586 at K = 8.

===========================  ===========  ===========
IHP figure                   First run    This run
===========================  ===========  ===========
Partition, K = 8             37,494       34,262
Partition, K = 4             24,670       22,551
Worst slack, K = 8 (ns)      -0.79        -0.79
Worst slack, K = 4 (ns)      -0.67        -0.63
Top                          3,816        4,029
===========================  ===========  ===========

In the first run the build with kept units counted 36,645 cells at K = 8,
2% fewer than the flat netlist, because the tool built the eight kept lanes
once for all their places. That no longer shows.

What was not checked
--------------------

- Scan flops are not in these netlists. They are swapped in after the
  floorplan and add area that the floorplan must allow for.
- No equivalence check was run on these netlists.
- sky130 SRAMs have typical views only, so the sky130 slack of paths through
  them is an estimate.
