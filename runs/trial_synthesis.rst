Trial synthesis
===============

The first synthesis of the full RTL sets the number of correlator lanes. The
rule is that ``LANES`` (K) takes whichever of its two legal values, 4 and 8,
brings the channel partition nearest to about 28,000 cells. The partition was
therefore built at K = 8 and at K = 4 on both kits, and the top once, with the
partition as a black box.

What was run
------------

Each level was synthesized with ``tools/synth.tcl`` at the slow corner under
the functional constraints, first flat (the netlist that layout reads) and
then with the units kept apart to count their cells. The K = 4 runs read a
copy of the package with ``LANES = 4`` from outside the repository::

    make synth-ihp-channel synth-ihp-top synth-sky130-channel synth-sky130-top
    gatesyn tools/synth.tcl ihp channel out=K4 package=K4/ibe_pkg.sv
    gatesyn tools/synth.tcl sky130 channel out=K4 package=K4/ibe_pkg.sv

Cell counts leave out buffers and tie cells. Slack is the synthesis tool's
timing with ideal clocks and wire loads by fan-out, before any repair.

Partition
---------

==================  ==========  ==========  ============  ============
Unit                IHP, K = 8  IHP, K = 4  sky130, K = 8  sky130, K = 4
==================  ==========  ==========  ============  ============
Correlator          25,551      13,533      28,380        14,813
Residual stage      4,997       5,052       5,196         5,219
Peak unit           2,583       2,457       1,905         1,531
Detector            1,696       1,749       1,121         1,174
SRAM collar         521         545         601           698
Pass control        475         494         432           442
Input register      361         364         310           370
Registers           190         148         146           163
Window writer       111         117         95            99
Gain and blanking   22          18          17            19
Partition glue      138         193         181           265
Sum of units        36,645      24,670      38,384        24,793
Flat netlist        37,494      24,670      37,381        24,792
==================  ==========  ==========  ============  ============

The flat netlist is the level's figure. At K = 8 the build with kept units
differs from it by about 2%, because the tool builds the eight kept lanes once
for all their places. At K = 4 the two builds agree.

================================  ==========  ==========
IHP partition                     K = 8       K = 4
================================  ==========  ==========
Registers                         3,275       2,877
Cell area, SRAMs aside (um2)      495,651     357,107
SRAM area (um2)                   356,459     356,459
Worst setup slack (ns)            -0.79       -0.67
Total negative slack (ns)         -67.2       -33.8
================================  ==========  ==========

The worst IHP path at K = 8 runs from ``u_residual.echo_on[4]`` through
about 27 gates to ``u_residual.stage3_residual[54]``. At K = 4 the worst path
runs into a correlator lane (``sum_a``) from ``u_pass_control.pass_bank``.
The tool's own layout estimate calls both builds met with 0.11 ns to spare, so
the misses above are expected to close in placement repair, but they are the
first paths to watch. sky130 misses by 2.4 to 2.6 ns, which is expected for
the slower kit and is not a target.

Top
---

===========================  ===========  ============
Unit                         IHP          sky130
===========================  ===========  ============
Echo merger                  1,368        1,275
Link output                  682          414
Front-end port registers     292          284
Echo FIFO                    263          313
Configuration decoder        261          159
Top registers                234          131
Shot sequencer               240          183
BIST controller              223          172
BIST collar                  119          117
Code table                   53           89
Reset control                15           15
Top glue                     66           146
Level                        3,816        3,298
Worst setup slack (ns)       0.81         -1.64
===========================  ===========  ============

The top is far below the 18,000 cells of the estimate. Its paths into and out
of the partitions rest on the tool's guess of 40% of the period inside the
black box, so its slack is an estimate until the partition's timing views
exist.

Choice of K
-----------

At K = 8 the IHP partition has 37,494 cells, 9,494 above the 28,000 of the
estimate. At K = 4 it has 24,670, 3,330 below it, and sky130 gives the same
order. By the rule, K = 4 is the nearer, so the trial chooses K = 4.

Note that the locked goals are stated at K = 8: at K = 4 the shot period is
3,312 cycles (a shot rate of 38 kHz), which misses the 61.0 kHz goal, and a pass
takes up to 1,104 cycles against the goal of 592. The package still holds
``LANES = 8``. The change of K, and the goals that go with it, are for the
specification to settle before the package is edited.

What was not checked
--------------------

- The RTL was still being written. The figures are those of the RTL in the
  working tree on the day of the run, not of a tagged version.
- Scan flops are not in these netlists. They are swapped in after the
  floorplan and add area that the floorplan must allow for.
- No equivalence check was run on these netlists.
