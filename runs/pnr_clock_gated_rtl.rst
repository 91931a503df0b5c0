Both levels routed from the clock-gated RTL
===========================================

.. image:: pnr_clock_gated_rtl.png
   :width: 512

The RTL of commit ``b35a46a`` gates the tap line and the peak unit with
``ibe_clock_gate`` and drops 48 constant lane registers. Synthesis was run
again (32,494 cells in the partition, 4,029 at the top) and both levels went
through the whole flow with ``make pnr pnr-gds`` on 6 threads, in 5 minutes,
with the settings of the record Die size.

Outline
-------

The smaller netlist gives a partition of 1,641.12 x 904.00 um and a die of
3,363.36 x 2,102.10 um (7.07 mm2, 1.6:1) with a spine of 240.76 um. Two
lower spines were routed to find the 7 mm2 die:

=============  ==========  =================================================
Spine (um)     Die (mm2)   Result
=============  ==========  =================================================
240.76         7.07        routed clean, setup +0.205 ns, hold +0.076 ns
233.20         7.04        routed clean, setup +0.254 ns, hold +0.113 ns
221.42         7.00        routed clean after 2,824 first-pass violations,
                           setup -0.066 ns (``scan_en`` into the
                           configuration decoder) and -0.01 ns in the
                           echo merger
=============  ==========  =================================================

A die of 7.00 mm2 therefore routes, but its top misses setup. The flow keeps
the 241 um spine, which met timing in both netlists. The 233 um spine was
routed once only.

Results
-------

==============================  ============  =========  ============  ==========
Figure                          Placement     Tree       Global route  Routed
==============================  ============  =========  ============  ==========
Partition setup, slow (ns)      +0.222        +0.111     +0.220        +0.230
Partition hold, fast (ns)       ideal         +0.100     +0.061        +0.095
Partition cells                 36,659        37,679     37,688        37,688
Partition utilization           60.5%         61.2%      61.2%         61.2%
Top setup, slow (ns)            +0.847        -0.014     +0.072        +0.205
Top hold, fast (ns)             ideal         +0.100     +0.023        +0.076
Top cells                       7,165         7,279      9,301         9,301
Router violations               .             .          .             0 and 0
==============================  ============  =========  ============  ==========

The top misses setup by 0.014 ns after its tree and is repaired at global
routing. The 16 clock gates of the partition and the top's one are kept, and
the partition's worst setup path now ends at the tap line's gate
(``u_correlator.u_tap_line.u_line_gate.u_cell/SCE``, +0.23 ns). The sample
banks' read path keeps 0.65 ns.

Sign-off with ``--only`` on the routed DEFs passes every item of slack,
electrical, placement, macros, grid, routing, antenna and clocks at both
levels. Each of these checks fails only on its pending row, which no longer
covers a miss.

::

  ibe_channel  figures: period_ns=8 setup_slack_ns=0.54997 hold_slack_ns=0.11559
  ibe_top      figures: period_ns=8 setup_slack_ns=0.052363 hold_slack_ns=0.085892

The top's worst setup path at sign-off runs inside the echo merger, from
``index[4]`` to ``push_word[7]``.

What failed or was not checked
------------------------------

- The top is timed through the partition's views, not flat.
- No DRC, LVS, drop or power analysis was run on this layout.
