Flow timing against sign-off, and clock balance
===============================================

.. image:: pnr_1_2_top.png
   :width: 600

.. image:: pnr_1_2_channel.png
   :width: 400

Release 1.2 lays both levels out again from a flow that takes its wire
figures from the kit and extracts and times every routed stage as sign-off
does. This record gives the routed timing of the flow against sign-off before
and after that change, the estimates before routing against the routed
extraction, and the clock balance of the partitions against the spine. The
pictures are the routed top (``8_antenna``) and partition (``7_route``) of
release 1.2.

Routed timing against sign-off
------------------------------

``make correlation`` times the last routed stage of each level in one
session for each mode at the slow and fast corners, and compares the worst
setup and hold slack, and the 100 worst setup endpoints at the slow corner by
name, with the level's sign-off run of the same layout. It fails above 10 ps.

Before: release 1.1's layout (the partition's ECO ``7_route`` and the top's
``8_antenna``, against the sign-off runs of ``make signoff`` at commit
bccb9d4), timed as release 1.1's flow timed its routed stages, with the
platform's RC script, the platform's rules, the router's own extraction and
timer and the kit's cell Liberty (``flow/correlation_1_1.tcl``). After: the
release 1.2 layout, timed by ``make correlation``.

======  ======  =====  ===============  ===============  ===============  ===============
Level   Mode    Check  Before, slow     Before, fast     After, slow      After, fast
======  ======  =====  ===============  ===============  ===============  ===============
channel func    setup  -109.5 ps        -43.8 ps         0.0 ps           0.0 ps
channel func    hold   -67.5 ps         -32.0 ps         0.0 ps           0.0 ps
channel shift   setup  +66.9 ps         -79.1 ps         0.0 ps           0.0 ps
channel shift   hold   -67.5 ps         -32.0 ps         0.0 ps           0.0 ps
top     func    setup  +143.6 ps        -47.8 ps         0.0 ps          0.0 ps
top     func    hold   -39.3 ps         +7.7 ps          0.0 ps          0.0 ps
top     shift   setup  -32.6 ps         -118.7 ps        0.0 ps          0.0 ps
top     shift   hold   -39.3 ps         +7.6 ps          0.0 ps          0.0 ps
======  ======  =====  ===============  ===============  ===============  ===============

Each figure is the flow's worst slack less sign-off's. bist gave the same
figures as func at both levels, before and after. Of the 100 worst setup
endpoints at the slow corner, 74 of the partition's and 95 of the top's were
in both lists before, and the largest difference at one endpoint was 284 ps
(a correlator register of the partition) and 190 ps (a partition scan input
at the top). After, all 100 are in both lists at both levels, and the largest
difference is 0.1 ps at both levels.

What closed the gap:

- The cuts take the LEF's resistance, 20 ohms for Via1 to Via4, where the
  platform's script wrote 2 ohms into the database.
- The routed stages are extracted by OpenROAD with the kit's rules and the
  corner spread of sign-off. The router's own extraction read one partition
  net 0.16 ns slower than sign-off's, and its timer read the partition's
  worst setup 13 ps lower than OpenROAD on sign-off's own SPEF.
- The flow reads the cell Liberty that sign-off reads, the platform's
  revision. The kit's newer revision reads partition paths up to 0.27 ns
  slower.
- The constraints are read after the parasitics, since the port budgets count
  from the register nearest the mean clock arrival. Read before, the budgets
  took another reference register.

The bad case (``tests/cases/correlation_endpoint_off.sed``, the worst
endpoint of the partition's func slow list set to -0.5 ns) failed as it
must::

  FAIL func slow endpoint u_collar.bist_wide_check$_DFF_PN0_/RESET_B: flow -0.5000, sign-off 1.1356
  correlation check cases: the comparison failed on the bad input as it must

Estimates before routing
------------------------

The figures of each stage in flow mode at the slow corner, with the latency
as the mean late clock arrival at the registers:

=========  ======================  ==========  =========  ==================
Level      Stage                   Setup (ns)  TNS (ns)   sample_clk latency
=========  ======================  ==========  =========  ==================
channel    placement estimate      +0.345      0          1.305 ns
channel    global-route estimate   +0.266      0          1.389 ns
channel    routed, extracted       +0.232      0          1.298 ns
top        placement estimate      +0.438      0          1.973 ns
top        global-route estimate   +0.249      0          2.136 ns
top        routed, before its ECO  -0.474      -0.474     2.023 ns
top        routed, after its ECO   +0.292      0          2.022 ns
=========  ======================  ==========  =========  ==================

The placement estimate is the clock tree stage's, after the tree. The
estimates read the worst setup 0.03 to 0.11 ns better than the extraction on
the partition. On the top one path of the BIST collar, from
``expect_delay[1]`` to ``fail``, crosses three long nets of 0.09 to 0.32 pF,
and the extraction read it 0.72 ns slower than the global-route estimate. The
flow keeps a setup margin of 0.25 ns before routing, and the top's ECO stage
resized three cells on that path on the extracted wires, which took it from
-0.474 ns to +0.292 ns. The latency estimates lie within 0.12 ns of the
routed figure.

A first run that gave each layer's capacitance for neighbours on both sides
at the routing pitch built trees three to six levels deeper than release
1.1's, with the partition's insertion 0.4 ns longer, and the partitions came
out 0.16 ns late at the top. One neighbour, at one side, gave trees of the
release 1.1 depth.

Clock balance across the levels
-------------------------------

The figure is each partition's mean register clock arrival less the spine's,
midway between early and late, in func mode. ``make flat-timing`` prints it
at both corners and fails above 0.1 ns, or where the top's clock balance stage
gives a figure more than 20 ps away.

Release 1.1, from the flat figures of its ``make signoff`` at commit bccb9d4
and the clock balance of its routed top (``make flat-summary``), failed as it
must::

  slow  u_channel0     2.058     2.228    -0.170  FAIL
  slow  u_channel0 flat  -0.170  layout stage  -0.011  difference  -0.159  FAIL
  fast  u_channel0     0.870     0.929    -0.059  ok
  fast  u_channel0 flat  -0.059  layout stage  +0.002  difference  -0.061  FAIL
  FLAT TIMING FAIL (3 faults)

Its stage had judged the skew on the flow's extraction, with the lower via
resistances, against the partition's view. On release 1.2's first layout the
stage read the view on sign-off's extraction and still put the partitions
0.09 ns later than flat timing did, because the view's max_clock_tree_path
is the latest register's insertion (1.227 ns at the slow corner) and not the
mean (1.127 ns). The stage now times the top flat, with each partition copy
as the partition's routed netlist and extraction, in the same timer as flat
timing.

Before its ECO the routed top had ``u_channel0`` and ``u_channel2`` 0.21 ns
early at the slow corner and 0.07 ns early at the fast, and ``u_channel1``
and ``u_channel3`` 0.15 ns early at the slow corner and on time at the fast.
The ECO put two buffers in front of the first two and one in front of the
others, the counts whose worse corner lies nearest the spine. One buffer adds
0.094 ns at the slow corner and 0.041 ns at the fast, so the slow corner
binds.

Flat timing of release 1.2 (``make flat-timing``, func mode, ns):

=========  ======  ===========  =====  ==============  ==========
Partition  Corner  Registers    Spine  Offset          Stage's
=========  ======  ===========  =====  ==============  ==========
u_channel0 slow    1.901        1.930  -0.029          -0.029
u_channel1 slow    1.893        1.930  -0.038          -0.038
u_channel2 slow    1.905        1.930  -0.025          -0.026
u_channel3 slow    1.892        1.930  -0.038          -0.039
u_channel0 fast    0.802        0.797  +0.005          +0.005
u_channel1 fast    0.841        0.797  +0.044          +0.044
u_channel2 fast    0.805        0.797  +0.007          +0.007
u_channel3 fast    0.841        0.797  +0.043          +0.043
=========  ======  ===========  =====  ==============  ==========

Every partition is within 0.039 ns of the spine at the slow corner and
0.044 ns at the fast, and flat timing and the stage agree within 1 ps. The
partitions' clock pins are reached at 0.765 to 0.778 ns at the slow corner,
and their registers 1.126 ns later.

The SRAM clock pins are taken early from the tree, as before. Flat, at the
slow corner:

===========================  =====  ===============  ====================
Sinks                        Count  Latency (ns)     Their registers (ns)
===========================  =====  ===============  ====================
Partition SRAMs              16     1.287 to 1.407   1.830 to 1.986
Spine SRAMs                  2      1.354 to 1.416   1.889 to 2.040
``link_clk`` FIFO port       1      0.574            0.611 to 0.646
===========================  =====  ===============  ====================

Each SRAM is clocked about 0.5 ns before the registers of its level, and its
address and write paths absorb that. The top's worst hold at the slow corner
is at the FIFO's write data, +0.358 ns, and at the fast corner at a front-end
input register, +0.118 ns.

Not done
--------

The correlation covers the last routed stage of each level. The earlier
stages are estimates by design and are only recorded above. The flow's gate
and the partition's views are timed in the router's timer on sign-off's
extraction, which read the partition's worst setup 13 ps from sign-off's.
