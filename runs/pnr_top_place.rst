Top level placed
================

.. image:: pnr_top_place.png
   :width: 512

The first full-size layout of ``ibe_top`` placed the trial synthesis netlist
(3,816 cells) around the four placed partitions of the same day, read as their
abstract LEF and slow timing view. It ran with ``make pnr-top pnr-check`` on
6 threads, under the flow mode of the constraints.

Outline
-------

The die is sized from the partition outline: two columns 29.76 um apart with
about 25 um of edge margin, and a height that gives 1.6:1. The spine is what
remains between the partition rows.

==========================  ====================  ======================
Figure                      Plan                  This run
==========================  ====================  ======================
Die (um)                    3,340 x 2,088         3,552.48 x 2,220.54
Die area (mm2)              6.97                  7.89
Spine height (um)           248                   237.94
Channel between columns     at most 30 um         29.76 um
==========================  ====================  ======================

The die is over the specification's 7 mm2, because the partition outline is
over its planned size (record Channel partition placed). The code table is
placed at x = 1,284 to 1,701 um against the north spine edge, and the echo FIFO
at x = 2,591 to 3,294 um against the south edge, both clear of the partition
pin groups.

Placement guides
----------------

The first placement left the front-end port registers between x = 227 and
1,385 um, pulled east by the partition pins, against the 300 um that the
specification allows them from their pins. The configuration decoder sat at
x = 1,950 um, far from the east end. Inclusive regions in the spine now hold
the front-end port registers within 300 um of the west edge, the BIST
controller and echo merger within 400 um of the centre, and the configuration
decoder and link output east of x = 2,591 um.

==========================  =====================  =====================
Unit                        Without guides (um)    With guides (um)
==========================  =====================  =====================
Front-end port registers    227 to 1,385           25 to 309
Echo merger                 549 to 2,485           1,377 to 2,153
Configuration decoder       1,902 to 2,039         2,591 to 2,768
Link output                 2,990 to 3,507         2,591 to 3,492
==========================  =====================  =====================

Results
-------

==========================  ================================================
Item                        Result
==========================  ================================================
Worst setup slack, slow     -1.689 ns, total negative slack -100.859 ns
Cells after repair          7,349, 163,234 um2
Utilization                 34.7% of the core less the partitions
Scan chains                 417, 417 and 417 on ``sample_clk``, 357 on
                            ``link_clk``
Static drop                 1.16% VDD, 1.15% VSS, fed at the ends of the
                            TopMetal2 straps
Floorplan check             PASS
Early sign-off              PARTIAL: sdc, constrained and exceptions pass
==========================  ================================================

Every failing path starts at ``test_mode`` or ``scan_en``, which the flow
mode leaves free with an input delay of half the period, or ends at a
partition's ``scan_out``:

::

  test_mode (input)  g_channel[0].u_channel/rst_n (ibe_channel)          -1.69
  test_mode (input)  u_frontend_ports.pin_gain[13]$_DFF_PP0_/RESET_B     -0.40
  scan_en (input)    g_channel[0].u_channel/scan_en (ibe_channel)        -0.67
  g_channel[0].u_channel/scan_out[1]  scan_out[1] (output)               -0.64

These are test paths timed at the functional period in the flow mode, and
they reach across the die to the partitions. Paths that start at a register
meet timing, the worst with 1.20 ns to spare and the worst on the link clock
with 1.29 ns.

The drop was too high with 8 um TopMetal2 straps at a 60 um pitch, with each
partition drawing the 340 mW of its own vectorless estimate:

==========================  ==============  ==============
TopMetal2 strap width       VDD drop        VSS drop
==========================  ==============  ==============
8 um                        2.81%           2.80%
16 um                       1.50%           1.48%
20 um                       1.16%           1.15%
==========================  ==============  ==============

What was not checked
--------------------

- The partitions are abstracts from a placed, untreed partition, so the top
  sees no partition insertion delay.
- The instance names are ``g_channel[n].u_channel``, not ``u_channel0`` to
  ``u_channel3``. The flow takes the partition's number from the name.
- The drop is an estimate from vectorless activity.
