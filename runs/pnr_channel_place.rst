Channel partition placed
========================

.. image:: pnr_channel_place.png
   :width: 512

The first full-size layout of ``ibe_channel`` ran from the trial synthesis
netlist at K = 8 (``LANES = 8``, 37,494 cells) through the floorplan, the power
grid, scan and placement, and wrote the partition abstract at the slow, typical
and fast corners. It ran with ``make pnr-channel pnr-check pnr-check-cases``,
on 6 threads, under the flow mode of the constraints (``scan_en`` and
``test_mode`` free, 5% derates).

Outline
-------

The outline follows from the netlist. Each flop is counted at its scan twin's
size, so the cells come to 552,888 um2. With 20% for the tree and repairs and
356,459 um2 of SRAM at 62%, the core is 1,645,039 um2. The width is the one at
which two columns of partitions with the planned 248 um spine make a 1.6:1
die.

=============================  ===================  =======================
Figure                         Plan                 This run
=============================  ===================  =======================
Partition outline (um)         1,630 x 895          1,735.68 x 964.00
Partition area (mm2)           1.46                 1.67
Cell area with scan (um2)      about 454,000        552,888
=============================  ===================  =======================

The partition is 14% larger than planned, because the cell area at K = 8 is
above the estimate. At K = 4 the same flow gives a smaller outline without any
change to the scripts.

Results
-------

=============================  ==============================================
Item                           Result
=============================  ==============================================
Worst setup slack, slow        +0.629 ns, total negative slack 0
Worst path                     ``u_sample_bank.u_macro/A_DOUT[11]`` to
                               ``sample_data_held[11]``, the SRAM read path
Cells after repair             41,378, 571,951 um2
Utilization                    56.2% of the core (cells and SRAMs)
Scan chains                    819, 819, 819 and 818 flops, ``scan_en``
                               buffered to one load at the port
Floorplan check                PASS, and FAIL on both bad inputs
Early sign-off                 PARTIAL: sdc, constrained and exceptions pass
=============================  ==============================================

The repair removed 868 buffers, inserted 459 and resized 1,978 cells. The read
path is the one that the specification expects to bind. The read flops sit in
the 2 um strip under the sample banks' pin edge.

Power grid
----------

The rails go straight from Metal1 to the TopMetal1 straps, because the grid
generator cannot close rails under Metal5 straps that run parallel to them.
Metal5 therefore crosses the SRAMs' Metal4 supply pins only. With the
straps 60 um apart the rails set most of the drop, and the estimate
missed the 1.5% share of the partition:

==========================  ==============  ==============
TopMetal1 strap pitch       VDD drop        VSS drop
==========================  ==============  ==============
60 um                       5.28%           5.61%
25.2 um                     1.14%           1.11%
==========================  ==============  ==============

Both rows rest on 340 mW of vectorless power with the partition fed over all
of its TopMetal1 pins, at 1.08 V.

What was not checked
--------------------

- There was no clock tree and no routing. Slack uses estimated wires and
  ideal clocks, and the abstract was written from the placed partition.
- The drop uses vectorless activity, not the testbench's workload, so it is an
  estimate.
- Metal5 straps stand over the SRAMs only, not over the whole partition as
  the specification's power plan describes.
