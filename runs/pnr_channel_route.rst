Channel partition routed
========================

.. image:: pnr_channel_route.png
   :width: 512

The partition now runs on from placement through the clock tree, global
routing with antenna repair, fill and detailed routing, and its abstract is
written from the routed database. The run used ``make pnr`` on 6 threads
with the 20:42 UTC netlist, in the outline of the record Die size. The
picture shows the clock nets, with the signal wires hidden.

Ports
-----

Sign-off's electrical check first failed on 19 outputs that a register drove
with no buffer between. Placement now puts a buffer on every port (148 inputs
and 155 outputs) before repair. The ``scan_out`` buffers are already placed
at their pins and are kept.

Clock tree
----------

The tree is built with clusters of at most 8 sinks, IHP's fanout limit, and
a skew bound of 0.15 ns, so that the builder does not spend skew on data
paths. The nine ``sg13g2_slgcp_1`` clock gates that the RTL instantiates are
kept and timed. The cell stays on the repair's list of cells not to use, so
no new one is added.

::

  Clock net "sample_clk" has 3160 sinks.
  Latency 1007.2 - 1129.2 ps, skew 122.0 ps, largest slew at a register 93.2 ps

Each SRAM clock pin is then moved up its tree to the highest buffer within
three levels that has room under the fanout limit. The banks are clocked 0.4 to
0.5 ns before the mean register arrival of 1.09 ns. The sample banks' read
path, which the specification expects to bind, keeps 0.51 ns after routing, and
the tightest SRAM address path 1.74 ns.

::

  sram clock: u_collar.g_bank[0].u_sample_bank.u_macro/A_CLK on clknet_leaf_2_sample_clk, arrival 0.629 ns
  u_collar.g_bank[1].sample_data_held[50]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.34    7.83    0.51 (MET)

The SDC is then read again with the tree in place, so that the port budgets
count from the mean register arrival, and setup and hold are repaired with
the slow and fast views loaded together. Hold is repaired to 0.1 ns, which
IHP's SRAM inputs need. Repair added 179 hold buffers after the tree and 15
at global routing.

Routing
-------

Global routing uses the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, with signal routing from Metal2 to TopMetal1. Metal1 carries the rails
and the cell pins. 61 gcell edges end over the adjusted capacity, all with
free tracks. No antenna violation was found. Fill cells without decap are
placed before detailed routing.

The first detailed route left 11 violations, all on VSS vias from the sample
banks' Metal5 straps up to a TopMetal1 strap that stood over the east bank's
west edge, where the vias were cut at the macro boundary. The east bank is
now moved west until neither of its edges lies under a TopMetal1 strap, and
the route ends clean.

::

  route: 0 violations, 0 antenna nets
  gate: ibe_channel 7_route PASS

Results
-------

=============================  ============  =========  ============  ==========
Figure                         Placement     Tree       Global route  Routed
=============================  ============  =========  ============  ==========
Worst setup slack, slow (ns)   +0.259        +0.182     +0.241        +0.139
Worst hold slack, fast (ns)    ideal         +0.100     +0.099        +0.087
Worst hold slack, slow (ns)    ideal         +0.294     +0.287        +0.234
Cells                          38,987        40,146     40,161        40,161
Utilization                    60.3%         60.9%      60.9%         60.9%
Router violations              .             .          .             0
=============================  ============  =========  ============  ==========

Setup at placement, after the tree and at global routing uses estimated
wires. The routed figures use the flow's extraction. The worst setup path
ends at ``u_peak_unit.candidate_clear``, in the one-cycle echo-list update,
and the worst hold is a scan shift path into ``u_residual``.

Sign-off, run with ``--only`` on the routed DEF, passes every item of slack,
electrical, placement, macros, grid, routing, antenna and clocks. Each of
these checks fails only on its pending row, which no longer covers a miss.

::

  figures: period_ns=8 setup_slack_ns=0.33591 hold_slack_ns=0.095421

The abstract (LEF and one view per corner, each written in a session of its
own from the SDC without ``set_driving_cell``) now carries the insertion
delay as ``max_clock_tree_path``. By input slew it is 1.12 to 1.61 ns at the
slow corner and 0.47 to 0.73 ns at the fast corner.

What failed or was not checked
------------------------------

- The GDS is written by KLayout from the routed DEF with the kit's cell and
  SRAM layouts. KLayout's DRC and LVS were not run on it.
- Static drop and power were not analysed after routing.
- Hold after routing is 0.087 ns at the fast corner by the flow's
  extraction (0.095 ns by sign-off), just under the 0.1 ns aimed for, on a
  scan shift path. The SRAM inputs keep 0.10 ns.
