Top test controls in the flow mode
==================================

.. image:: pnr_top_test_controls.png
   :width: 512

The placed top missed setup by 1.69 ns in the flow mode of the constraints,
on paths from ``test_mode`` and ``scan_en`` and on paths into the top's
``scan_out`` from a partition. The flow mode left both test controls free,
timed on both clocks with half a period outside. Both levels were placed
again from the synthesis netlist of 20:42 UTC with ``make pnr``, on 6 threads.

Cause
-----

- ``test_mode`` reached the reset bypass of every register and partition,
  so its paths crossed the die into the recovery checks. It never changes
  while a clock runs, and shift has its own mode.
- ``scan_en`` also carried a ``link_clk`` input delay. Its paths to the
  ``sample_clk`` registers then fell under the 8 ns crossing bound after
  5 ns outside, which left 3 ns for a tree across the die and the
  partition's own tree of 2 ns.
- The timing view merged a partition's ``scan_out`` with a result output
  where the chain ended on a flop that also drives a port. The merged arc
  gave 2.2 ns clock to output, against 0.8 ns in the partition.
- Repair gave ``scan_en`` a chain of buffers that followed its loads, 1.6 ns
  from the east pin to ``u_channel0``.

Fix
---

- In the flow mode of both SDC files, ``test_mode`` is held at 0 by case
  analysis, as in ``func`` and ``bist``. ``scan_en`` stays free and is timed
  on ``sample_clk`` alone. Its few ``link_clk`` loads sit beside the port and
  remain bounded by the crossing limit.
- In the partition's flow mode ``scan_en`` has 75% of the period outside,
  because the top needs about a quarter to bring it across the die. The
  partition builds a faster tree for the rest.
- Scan stitching ends no chain on a flop that drives a port. The
  ``scan_out`` buffer is an ``sg13g2_buf_8`` at its port, kept from resizing.
- The top builds a ``scan_en`` trunk of nine ``sg13g2_buf_16`` 400 um apart
  from the east pin along the spine. Each drives the next and an
  ``sg13g2_buf_8`` tap, and every partition pin has a tap buffer of its own.
  The trunk is placed beside the spine SRAMs where they block the middle, joins
  the placement guide at its place, and is fixed before repair.

Results
-------

=================================  ==================  ==================
Figure                             Before              After
=================================  ==================  ==================
Top worst setup slack (ns)         -1.669              +0.292
Top total negative slack (ns)      -74.137             0.000
Partition worst setup slack (ns)   +0.664              +0.303
scan_en to u_channel0 (ns)         -0.79 (link_clk)    +0.53
Worst partition scan_out (ns)      -0.26               +1.12
Top cells                          7,545               8,582
=================================  ==================  ==================

::

  u_channel0/scan_en (ibe_channel)        6.39    5.85    0.53 (MET)
  u_channel2/scan_en (ibe_channel)        6.39    5.85    0.53 (MET)
  scan_out[8] (output)                    3.76    2.64    1.12 (MET)
  timing: worst slack 0.292 ns, total negative slack 0.000 ns

The worst paths at the top are now the code table's read data, and in the
partition the sample banks' read data, both as planned. The floorplan check
passed at both levels and failed on both bad inputs.

What failed or was not checked
------------------------------

- 24 pins of the spine SRAMs break their capacitance limit (0.06 pF on the
  echo FIFO's ``B_DOUT`` and the code table's ``A_DOUT``, up to 0.14 pF) and
  two address pins their slew limit. These were there before this change.
- Clocks are ideal. After the trees the partitions' ``scan_en`` setup
  counts from their clock pins, which the top taps early by the same
  insertion delay, so the margin should hold.
- The RTL was newer than the netlist at the time of the run. Synthesis was
  not run again, because the RTL was being changed at the time.
