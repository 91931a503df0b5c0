Top level routed
================

.. image:: pnr_top_route.png
   :width: 512

The top now runs on from placement through the clock trees, global routing
with antenna protection, fill and detailed routing, around four copies of
the routed partition's abstract. The run used ``make pnr`` on 6 threads with
the 20:42 UTC netlist, in the outline of the record Die size. The picture
shows the clock nets, with the signal wires hidden.

Clock trees
-----------

The partition's timing views carry its insertion delay as
``max_clock_tree_path``, 1.1 ns at the slow corner. The tree builder takes
it as the delay behind each partition clock pin, so ``sample_clk`` runs from
the west pin along the spine and reaches the partitions' pins at about
0.7 ns and the top's registers at 1.84 ns on average. Partition and spine
flops then see the clock together. The same limits hold as in the partition:
8 sinks a cluster and 0.15 ns of skew. The top's one instantiated
``sg13g2_slgcp_1`` is kept.

::

  Clock net "sample_clk" has 1269 sinks.
  Latency 623.2 - 1854.8 ps, skew 1231.5 ps, largest slew at a register 112.5 ps
  The tree of sample_clk has a skew of 118.8 ps, and routing may add 111.0 ps.
  Clock net "link_clk" has 425 sinks.
  Latency 826.1 - 858.3 ps, skew 32.1 ps, largest slew at a register 91.7 ps

The spread of 1.23 ns is that between the partition pins and the registers.
The registers alone lie 0.12 ns apart. ``link_clk`` gets a small tree of 74
buffers. 354 of its 425 sinks lie east of x = 2,400 um. The other 70 are the
configuration decoder's, which placement keeps near the centre (record Die
size).

The spine SRAMs' clock pins are moved up the tree as in the partition:
``sample_clk`` reaches them at 1.40 to 1.48 ns against 1.84 ns at the
registers, and the FIFO's ``B_CLK`` at 0.72 ns against 0.83 ns on
``link_clk``. The code table's read path keeps 2.43 ns after routing.

Hold repair added 469 buffers after the tree and 558 at global routing. 516
of them sit on the partitions' result outputs into the echo merger, whose
registers the fast corner clocks about 0.1 ns after the partitions' own.

Antennas and routing
--------------------

The partition abstract carries no antenna areas, so the router cannot see the
gates inside a partition that a long top net ends on. An ``sg13g2_antennanp``
is now placed beside every partition input and beside every gate that a
partition output drives, 1,240 in all. Global routing uses lighter
adjustments than the partition (0.3 on Metal2, 0.2 on Metal3, 0.1 above),
because the spine carries long wires past few cells. 1,083 gcell edges end
over the adjusted capacity, all with free tracks, and detailed routing ends
clean. Every port has a buffer, as in the partition (272 inputs and 112
outputs).

::

  route: 0 violations, 0 antenna nets
  gate: ibe_top 7_route PASS

Results
-------

=============================  ============  =========  ============  ==========
Figure                         Placement     Tree       Global route  Routed
=============================  ============  =========  ============  ==========
Worst setup slack, slow (ns)   +0.904        +0.315     +0.271        +0.561
Worst hold slack, fast (ns)    ideal         +0.100     -0.006        +0.088
Worst hold slack, slow (ns)    ideal         +0.248     +0.201        +0.251
Cells                          7,008         7,425      9,192         9,192
Utilization                    35.3%         35.3%      36.3%         36.3%
Router violations              .             .          .             0
=============================  ============  =========  ============  ==========

The global-route hold figure is read after the diodes and the last route,
with no repair behind it. After routing the worst setup path is ``scan_en``
into the echo merger's clock gate (+0.56 ns), and ``scan_en`` to
``u_channel2`` keeps 0.71 ns.

Sign-off, run with ``--only`` on the routed DEF and the partition's views,
passes every item of slack, electrical, placement, macros, grid, routing,
antenna and clocks. Each of these checks fails only on its pending row, which
no longer covers a miss.

::

  figures: period_ns=8 setup_slack_ns=0.46497 hold_slack_ns=0.089353
  note: timed by the project's Liberty views as given, not flat: ibe_channel

What failed or was not checked
------------------------------

- Slack rests on the partition's abstract, not on flat timing, so it is an
  estimate until flat timing is run.
- The diodes at partition pins were not checked with the stricter antenna
  deck on the GDS. The GDS, merged by KLayout with the partition's GDS, had
  no DRC or LVS run.
- Static drop and power were not analysed after routing.
