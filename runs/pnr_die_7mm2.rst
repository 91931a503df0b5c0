Die within 7 mm2
================

.. image:: pnr_die_7mm2_top.png
   :width: 512

The die had been 3,363.36 x 2,102.10 um (7.07 mm2), 1% over the specification's
7 mm2, with a 240.76 um spine. The spine at 221 um, which a 7 mm2 die leaves
with that partition, had missed setup by 0.066 ns (``pnr-spine-221``).

Cause
-----

At 1.6:1 the die area follows from the die width, and the die width from the
partition's width. The partition core was sized for 10% of growth over its
scan netlist, but the routed partitions grew by 6% at placement and 8.2% in
all. The spine's logic fills only 36 to 38% of the free spine, and the FIFO
needs 165 um with its keep-outs, so the spine is set by routing beside the
code table, not by its cells. The spare 1.8% of partition growth is what
the spine lacked.

Fix
---

The partition is now sized for 8.5% of growth, and its width follows from a
7 mm2 die at 1.6:1. The spine takes the height that is left, and the
floorplan stops if that is below 233 um or if the die exceeds 7 mm2. The
floorplan check holds the die area and aspect.

The first run at the new size failed sign-off's electrical check on
``cfg_valid``, which drove logic with no buffer. Setup repair after the clock
tree had removed 735 buffers, the port's among them. The earlier layout had
kept that buffer by chance. Holding every buffer on a port net froze about
2,270 buffers a level and cost the partition's ``scan_en`` its sizing (flow
setup +0.004 ns). Holding only the one buffer at each port before placement
left it a ``buf_1`` (sign-off hold +0.037 ns). The buffer at each port is now
held after placement has sized it and before the tree's repair, 305 buffers
in the partition and 427 at the top.

Results
-------

Flow figures are the layout flow's worst setup and fast-corner hold. Sign-off
figures come from ``signoff run --only slack,electrical,routing,placement``
at each level.

========================================  ================  ================  ===============  ===============
Run                                       Die, spine        Partition, util.  Sign-off         Sign-off top
                                                            routed            partition (ns)   (ns)
========================================  ================  ================  ===============  ===============
Before                                    7.070 mm2, 240.8  1641.12 x 904.00  +0.550 / +0.116  +0.631 / +0.102
                                                            61.2%
New sizing                                6.999 mm2, 237.4  1632.48 x 900.00  +0.509 / +0.113  electrical fails
                                                            61.8%                              on ``cfg_valid``
Every port-net buffer held                6.999 mm2, 237.4  same              not run          not run
Port buffer held before placement         6.999 mm2, 237.4  same, 62.00%      +0.461 / +0.037  +0.372 / +0.094
Port buffer held after placement (kept)   6.999 mm2, 237.4  same, 62.0%       +0.652 / +0.113  +0.551 / +0.058
========================================  ================  ================  ===============  ===============

The kept layout is 3,346.08 x 2,091.60 um with a 237.42 um spine, and both
levels route with 0 router violations. The routed partition stands at 62.0%, so
a few tenths of a percent of growth in its netlist would take it over the
specification's figure, although the floorplan check, made at placement
(61.0%), would still pass. The minimum spine of 233 um rests on runs of the
older RTL, and only 237.42 um has been routed on the RTL of this record. The
flow's tightest path at the top is ``scan_en`` into the configuration decoder
(+0.036 ns), which sign-off holds by case analysis in every mode.

Antenna stage
-------------

The top's second whole sign-off run (record Top-level sign-off) failed on one
net that the router's own antenna check had passed. The project's antenna
check, OpenROAD's ``check_antennas`` on the routed DEF, was run on that
layout and listed the same net, ``u_frontend_ports.sample[22]``. The new
stage ``8_antenna`` placed one diode against the net's partition pin and
rerouted it in 3 s. The check then listed no net, with setup and hold
unchanged (+0.359 / +0.095 ns in the flow). On the kept layout the check
lists no net after detailed routing, so the stage adds nothing there.
