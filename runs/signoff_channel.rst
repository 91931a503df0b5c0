Partition sign-off
==================

The first whole sign-off run of ``ibe_channel`` read the routed layout and
GDS that a clean checkout built with ``make ci`` and ``make pnr-gds`` at commit
26c2a53 (RTL of b35a46a, K = 8). It took 33 minutes on this machine, DRC with
the kit's extra rules being 20 of them.

Every check passed its items except two. The mutant check fell short over all
modules (24 of 30 caught, bar 85%), and ``record`` had no row yet. Every other
check failed only on its own pending row, which no longer covered a miss.
Those rows were then removed, and the bench gained the tests of the mutant
record.

::

  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  bench        10 of 10 items passed
  OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught
  FAIL  drc          3 of 4 items passed, 1959 s
          fail pending/*: nothing fails under the pending row ibe_*:drc: remove the row

==========================================  ==============
Figure (first run)                          Value
==========================================  ==============
Setup slack, func, slow corner              +0.550 ns
Hold slack, func, fast corner               +0.116 ns
Hold slack, func, slow corner               +0.350 ns
Setup slack, shift, slow corner             +9.878 ns
Lines and branches covered                  98.9%, 97.8%
Synthesized cells (logic cells)             33,072 (32,490)
Placed cells, cell area                     37,689, 538,672 um2
Utilization (sign-off's figure)             61.2%
Router violations, DRC markers              0, 0
Power of the workload, typical corner       36.8 mW
Static IR drop (fed at the TopMetal1 pins)  0.02%
==========================================  ==============

The IR figure feeds the partition at every TopMetal1 pin, as its own level
does. The drop of the top's grid adds to it and is not yet measured.

The second run, at the commit that adds this record, was made with
``--record`` to write ``runs/signoff.csv``. Its verdict is below.

The second run (28 minutes) passed all 27 checks that judge this level,
mutants included (28 of 30 over all modules), and DRC again found 0 markers.
It ended ``SIGNOFF FAIL`` only because the pending list it read still held
rows for ``drc`` and ``record``, under which nothing failed::

  FAIL  drc          3 of 4 items passed, 1685 s
          fail pending/*: nothing fails under the pending row ibe_channel:drc: remove the row
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row ibe_channel:record: remove the row
  SIGNOFF FAIL ibe_channel (not signed off): 27 passed; failed: drc, record

Those rows are removed and ``runs/signoff.csv`` holds the recorded figures.
No run has been made with the final pending list, so the partition is not
yet signed off.

Third run
---------

The third run, on the layout of commit a08228a with the final pending list,
ended ``SIGNOFF PASS ibe_channel: 28 passed`` in 29 minutes. The top's first
run then changed the reset control (a top-level file, which the bench also
compiles), so the check ``levels`` at the top needed the partition run again on
the new RTL. The fourth run, on the new RTL, passed as well.

Final run
---------

The final run read the layout of commit 56e3137: the partition resized for
the 7 mm2 die (1,632.48 x 900.00 um) with its port buffers held through
repair (``runs/pnr_die_7mm2.rst``). It took 31 minutes, most of them in DRC, and
passed every check::

  PASS  mutants      2 of 2 items passed, 670 s
  PASS  lvs          11 of 11 items passed, 895 s
  PASS  drc          3 of 3 items passed, 1860 s
  SIGNOFF PASS ibe_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==========================================  ==============
Figure (final run)                          Value
==========================================  ==============
Setup slack, func, slow corner              +0.652 ns
Hold slack, func, fast corner               +0.113 ns
Hold slack, func, slow corner               +0.345 ns
Setup slack, shift, slow corner             +10.467 ns
Lines and branches covered                  98.9%, 97.8%
Mutants caught, all and control             93.3%, 70.0%
Synthesized cells, placed cells             33,072, 37,958
Cell area, utilization (sign-off's figure)  540,704 um2, 62.0%
Router violations, DRC markers              0, 0
Power of the workload, typical corner       36.8 mW
Static IR drop (fed at the TopMetal1 pins)  0.018%
==========================================  ==============

Run on the layout with the result beats
---------------------------------------

``make signoff`` on a clean clone of commit b85ca50 (layout of commit
ab055e3, partition 1,605.60 x 900.00 um, TopMetal1 pairs at 50.4 um, result
sent as beats) ran the partition's whole sign-off in 37 minutes. An earlier
run on commit ab055e3 had passed every check but ``record``, because the new
RTL and layout had moved the recorded figures (cell area by 2%, wire length by
4%, timed endpoints by 6%). They were renewed with ``--record`` and the run
was repeated::

  PASS  slack        63 of 63 items passed, 120 s
  PASS  coverage     3 of 3 items passed, 224 s
  PASS  mutants      2 of 2 items passed, 586 s
  PASS  ir           2 of 2 items passed, 673 s
  PASS  lvs          11 of 11 items passed, 695 s
  PASS  drc          3 of 3 items passed, 1487 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ibe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

==========================================  ==============  ==============
Figure                                      Before          This run
==========================================  ==============  ==============
Setup slack, func, slow corner              +0.652 ns       +0.628 ns
Hold slack, func, fast corner               +0.113 ns       +0.101 ns
Setup slack, shift, slow corner             +10.467 ns      +12.621 ns
Port skew, sample_clk, slow corner          not recorded    0.068 ns
Lines and branches covered                  98.9%, 97.8%    98.9%, 97.9%
Mutants caught, all and control             93.3%, 70.0%    93.3%, 70.0%
Synthesized cells, placed cells             33,072, 37,958  32,943, 37,288
Utilization, the project's own figure       62.0%           62.2%
Router violations, DRC markers              0, 0            0, 0
Power of the workload, typical corner       36.8 mW         36.7 mW
Static IR drop (fed at the TopMetal1 pins)  0.018%          0.038%
==========================================  ==============  ==============

The drop doubled with the TopMetal1 pitch and stays at a fortieth of the
partition's 1.5%. Sign-off's own utilization figure, 79.8%, divides by the
rows, which no longer cover the band of the sample SRAMs. The project's
figure divides by the core of the floorplan. Density was not checked.
