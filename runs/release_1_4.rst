Release 1.4
===========

.. image:: pnr_1_4_top.png
   :width: 600

Release 1.4 is a new layout of both levels of release 1.3's RTL and netlists.
Every mode's SDC at both levels sets a maximum transition of 1.0 ns, and the
top's pins stand within the spine, each beside its port buffer. A reading of
release 1.3 as a hand-off found two faults with one cause, long nets that no
constraint bounded: the block's Liberty models missed their own check, and
repair and sign-off allowed the cells' 2.507 ns default slew (design review
R7-1 and R7-2). Release 1.4 closes both. The RTL is unchanged.

Before: release 1.3 measured
----------------------------

``make net-report`` ran on release 1.3's routed layouts and sign-off
extraction, a copy of the build folder of its ``make signoff``
(runs/nets_1_3.rst gives the ten worst nets of each level with their driver,
loads, routed length and path). Counts of nets by their worst pin slew, func
mode:

===========  ======  ======  =======  =======  =======  =======  ==========
Level        Corner  Nets    >0.5 ns  >0.75    >1.0     >1.5     Worst (ns)
===========  ======  ======  =======  =======  =======  =======  ==========
ibe_channel  slow    37,273  738      242      91       7        1.884
ibe_channel  typ     37,273  163      20       2        0        1.122
ibe_channel  fast    37,273  10       0        0        0        0.670
ibe_top      slow    8,129   869      516      257      23       1.786
ibe_top      typ     8,129   408      89       10       0        1.276
ibe_top      fast    8,129   60       2        1        0        1.014
===========  ======  ======  =======  =======  =======  =======  ==========

The worst nets are repeater chains of ``sg13g2_buf_1`` and ``sg13g2_inv_1``
over 1.0 to 1.3 mm: in the partition, the input registers' samples to the
second sample bank's ``A_DIN`` (1.88 ns), and at the top, the BIST address,
shot code and shot number to the partitions (1.79 ns), and the FIFO's read
data into the BIST capture registers, 2.1 mm routed from one
``sg13g2_buf_2`` at 1.64 ns.

Port distances, from each top pin to the furthest cell on its net: median
350.4 um, worst 889.0 um at ``scan_in[2]``, 329 of 434 ports over 100 um
(inputs median 354.9 um, outputs 74.3 um). The clock root buffers stood
328 um (``sample_clk``) and 487 um (``link_clk``) from their pins.

Review
------

The plan for the pins and the limit was reviewed before the layout, on the
requirements, the specification's floorplan and port sections, the plan and
its first trial layout. The seven findings are R7-3 to R7-9 in the design
review, each with its fix and covering run. Two were high: the front-end
guide kept every west port buffer 300 um from its pin, and holding a port
buffer from repair kept neither its place nor its net, so that repeaters
left by timing-driven placement stood up to 884 um from their pins. The
others asked for a derived repair margin, a check of the FIFO's read path,
the limit on the models' output pins, a list of the tight port budgets and
a correct track count.

Layout
------

The pins stand within the spine less the partitions' keep-outs, y = 930.46
to 1,125.86 um, on Metal3 and Metal5 at two tracks apart. Each layer has 465
tracks there, 233 slots, so the west edge's 286 pins take 61% of 466 slots
on two layers and the east edge's 148 pins 32%. The layout flow counts the
slots before it places the pins. Every port buffer is placed at its pin,
where timing-driven placement had rebuffered 29 port nets a buffer is added,
the nets from pin to buffer are held from repair, the buffers are fixed once
sized, and the west ones join the front-end guide. Each clock enters through
an ``sg13g2_buf_8`` beside its pin. The clock pins are fixed at the spine's
middle.

The flow repairs transitions to 0.8 ns with a repeater at least every
400 um, at placement, after the tree and at global route, and the top again
after its hold repair and on the routed extraction in its ECO stage. That
stage now delays early partition clocks ahead of its timing repair.

The trial layouts, each judged at placement, global route or routed
(runs/runs.csv, ``pnr-1.4-*``):

#. The limit and the pins alone: 1,356 port cells over 100 um at placement,
   every west buffer at x = 325 um behind the front-end guide, and repeaters
   from timing-driven placement up to 870 um out.
#. Port nets held from repair at both levels: the partition's ``scan_en``
   paths fell to +0.013 ns in the flow's mode, so the hold is the top's alone.
#. A buffer at each rebuffered pin: the routed top had 16 pins over 1.0 ns
   before its ECO stage, up to 1.19 ns on hold buffers, and the stage gate
   read -0.012 ns at ``scan_out[11]`` after the clock ECO delayed the
   partitions behind the timing repair.
#. A second transition repair after hold repair at both levels: the
   partition's scan enable trees were rebuilt 0.3 ns slower, so the second
   repair is the top's alone.
#. The ECO's clock delays ahead of its repair: no pin over a limit, but one
   scan output buffer 103 um from its pin after legalization.
#. Port and scan output buffers fixed once placed: every port cell within
   53 um, but ``scan_in[8]`` to ``u_channel2`` missed by 0.094 ns after the
   ECO stage, on spans of 0.6 to 0.9 mm driven by ``sg13g2_buf_1`` and
   ``sg13g2_buf_2``.
#. A repeater every 400 um: every check met. This is release 1.4.
#. A trial of the second fix that the reading proposed for the FIFO's read
   nets, the capture registers held along the FIFO's pin edge so that the
   long wire carries a registered signal, missed by 1.36 ns at global route.
   The RTL forms one mismatch from both SRAMs' compares, so that the compare
   logic spread between both ends, and ``expect_delay[1]`` to ``fail`` read
   -1.15 ns. The capture registers stay under the code table.

The FIFO's read path is buffered along its length: the 32 nets, 1.6 mm each,
now run through repeaters at most 400 um apart within the limit. Its slack
fell from +0.469 ns to +0.235 ns at the slow corner, and it stays the top's
worst path.

After: release 1.4
------------------

Sign-off setup and hold from the runs' reports (``flow/slack_compare.py``),
func unless named; bist gives the func figures:

==========================  =========  =========
Check                       1.3        1.4
==========================  =========  =========
Partition setup, slow       +0.241 ns  +0.219 ns
Partition hold, fast        +0.096 ns  +0.082 ns
Partition shift setup       +10.363    +11.000
Top setup, slow             +0.469 ns  +0.235 ns
Top hold, fast              +0.082 ns  +0.094 ns
Top partition paths, slow   +0.236 ns  +0.216 ns
Top shift setup             +14.464    +14.563
Flat setup / hold           +0.240 /   +0.155 /
                            +0.068 ns  +0.094 ns
==========================  =========  =========

Nets over the limits, both levels (``make net-report``, runs/nets_1_4.rst):

===========  ======  ======  =======  =======  =======  =======  ==========
Level        Corner  Nets    >0.5 ns  >0.75    >1.0     >1.5     Worst (ns)
===========  ======  ======  =======  =======  =======  =======  ==========
ibe_channel  slow    38,216  391      4        0        0        0.894
ibe_channel  typ     38,216  1        0        0        0        0.536
ibe_channel  fast    38,216  0        0        0        0        0.5 or less
ibe_top      slow    10,947  500      16       0        0        0.880
ibe_top      typ     10,947  2        0        0        0        0.523
ibe_top      fast    10,947  0        0        0        0        0.5 or less
===========  ======  ======  =======  =======  =======  =======  ==========

The rest:

=========================================  ====================  ====================
Figure                                     1.3                   1.4
=========================================  ====================  ====================
Port distance, median and worst            350.4 / 889.0 um      34.8 / 51.9 um
Ports over 100 um                          329 of 434            0 of 434
Top Liberty models over tolerance          556 of 5,964          0 of 5,964
Largest output difference of the models    14.4 ps               3.3 ps
Hand-off views against sign-off            within 10.6 ps        within 0.11 ps
Pins over 1.0 ns, sign-off electrical      not held (2.507 ns)   0 at every corner
Partitions against the spine, slow         -0.048 to +0.005 ns   -0.018 to +0.004 ns
Partitions against the spine, fast         +0.043 to +0.051 ns   +0.003 to +0.011 ns
Flow against sign-off, worst slack         0.0 ps                0.0 ps
Static drop, partition                     0.028%                0.032%
Static drop, top, VDD and VSS              0.186%, 0.201%        0.187%, 0.219%
Static drop, both levels, VDD and VSS      0.214%, 0.228%        0.219%, 0.248%
Utilization, partition and top             62.1% / 43.3%         62.6% / 46.9%
Placed cells, partition and top            36,963 / 8,371        37,905 / 11,151
Logic cells of both levels                 132,981               132,981
Power, typical, partition and top          37.2 / 161.6 mW       37.4 / 162.8 mW
Clock slew at the top's registers, typ     96 ps                 87 ps
=========================================  ====================  ====================

The ten worst setup paths, func, slow corner (``flow/worst_paths.tcl``):

Top:

=======  ==============================  ====================================  ======
Slack    Start                           End                                   Stages
=======  ==============================  ====================================  ======
+0.2348  ``u_echo_fifo`` ``B_DOUT[12]``  ``u_bist_collar.fifo_capture[12]``    7
+0.2869  ``scan_in[17]``                 ``u_echo_merger...entries[117]`` SCD  8
+0.3144  ``scan_in[8]``                  ``u_channel2/scan_in[0]``             8
+0.3351  ``scan_in[11]``                 ``u_channel2/scan_in[3]``             10
+0.3474  ``u_channel2/scan_out[1]``      ``scan_out[9]``                       15
+0.3630  ``u_channel0/scan_out[0]``      ``scan_out[0]``                       11
+0.3799  ``u_channel1/bist_fail``        ``u_bist_controller.bist_fail``       18
+0.4007  ``scan_in[9]``                  ``u_channel2/scan_in[1]``             12
+0.4016  ``u_echo_fifo`` ``B_DOUT[6]``   ``u_bist_collar.fifo_capture[6]``     7
+0.4052  ``u_echo_fifo`` ``B_DOUT[27]``  ``u_bist_collar.fifo_capture[27]``    10
=======  ==============================  ====================================  ======

Partition:

=======  ==========================================  ==========================================  ======
Slack    Start                                       End                                         Stages
=======  ==========================================  ==========================================  ======
+0.2191  ``u_peak_unit.g_entry[2].valid``            mask bank 1 ``A_WEN``                       17
+0.2231  sample bank 1 ``A_DOUT[21]``                ``sample_data_held[21]``                    2
+0.2610  ``u_peak_unit.g_entry[2].valid``            mask bank 1 ``A_ADDR[2]``                   18
+0.2655  sample bank 1 ``A_DOUT[34]``                ``sample_data_held[34]``                    2
+0.2698  sample bank 1 ``A_DOUT[39]``                ``sample_data_held[39]``                    2
+0.2771  sample bank 1 ``A_DOUT[51]``                ``sample_data_held[51]``                    2
+0.2812  ``u_correlator.g_lane[4].u_lane.score[1]``  ``u_peak_unit.history[7][1]``               39
+0.2877  ``u_correlator.g_lane[5].u_lane.score[1]``  ``u_peak_unit.candidate_clear``             38
+0.2939  ``u_correlator.g_lane[4].u_lane.score[1]``  ``u_peak_unit.history[7][3]``               39
+0.3222  sample bank 1 ``A_DOUT[17]``                ``sample_data_held[17]``                    2
=======  ==========================================  ==========================================  ======

The ports whose budgets the review found tight in release 1.3 (sign-off,
func, slow) now read ``scan_in[9]`` +0.401 ns (from +0.695 ns, in the list
above), and ``scan_out[11]`` +0.772 ns (from +0.562 ns) and ``echo_ready``
+0.963 ns (from +0.864 ns) in the routed top's own timing within the hand-off
check.

Why figures moved against release 1.3:

- The top's setup fell from +0.469 to +0.235 ns, on the same FIFO read
  path, because its repeaters now hold the transition under 1.0 ns where one
  ``sg13g2_buf_2`` had driven the whole net at 1.5 ns. The scan ports'
  paths across the die, from +0.61 to +0.29 ns, fell for the same reason.
- Flat setup fell from +0.240 to +0.155 ns at the path from
  ``u_channel2``'s scan output to ``scan_out[9]``, whose output budget flat
  timing counts from a partition register (1.896 ns), earlier than the
  spine's mean.
- The partition's setup fell from +0.241 to +0.219 ns into the mask bank's
  write enable, and its fast hold from +0.096 to +0.082 ns at the input
  ``in_sample[8]``, both repaired with the same margins.
- Placed cells rose by 942 in the partition and 2,780 at the top, the
  repeaters of the limit and the 400 um rule, the port buffers and the clock
  port buffers. The top's utilization rose from 43.3% to 46.9%, still short
  of its 62% target (``signoff/pending``).
- The top's VSS drop rose from 0.201% to 0.219% with the cells, well within
  1.5%.

Runs
----

The figures above come from the working build of commit fcc99c3, whose
sign-off runs wrote runs/signoff.csv (``--record``).

``make signoff`` ran through as one command, exit 0, in a clean clone of
commit fcc99c3 with an empty build folder and an empty HOME, in 63 minutes
11 seconds. Both levels' final DEFs had the same SHA-256 as those of the
working build, so the figures above and runs/signoff.csv hold for the
release. Its last lines, in order::

  gate: ibe_channel 7_route PASS
  gate: ibe_top 8_antenna PASS
  check: ibe_top PASS                                      (routed top: pins, port cells)
  SIGNOFF PASS ibe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ibe_top: 31 passed; not applicable: frozen, rebuilt, faults
  ir levels: PASS
  FLAT TIMING PASS
  flush: PASS, 4 chains
  flush: PASS, 20 chains
  reset: PASS, every control output known after reset      (both levels)
  13 passed, 0 failed (echo output SAME in ihp, sky130, rtl)
  correlation ibe_channel: PASS, every figure within 10 ps of sign-off
  correlation ibe_top: PASS, every figure within 10 ps of sign-off
  HANDOFF CHECK PASS
  HANDOFF TOP CHECK PASS                                   (LIBERTY PASS, 5964 port checks)
  HANDOFF LIMITS PASS
  SIGNOFF PASS ibe_channel (--release): 30 passed
  SIGNOFF PASS ibe_top (--release): 31 passed

The record check of both runs compared their figures with runs/signoff.csv
and passed. Every bad case of the project's checks failed as it must, the
new ones among them: a top with ``echo_valid`` moved out of the spine failed
the floorplan check's ``pin_spine``, and a model with one pin raised to
2.5 ns failed ``make handoff-limits``. The manifest begins with
``# numbat-ibe release 1.4, commit fcc99c3``.

A clean clone of the same commit ran ``.ci/run`` with an empty HOME to exit 0
in 1,646 seconds, beside the run above, and a clean clone of 5ca676c, with
the documents and the net report's heading, in 1,415 seconds, with final
DEFs byte-identical to the release run's.

The equivalence checker's control rule was tried again on the top
(``make equivalence-top EQUIV_CONTROLS_top=on``): the function proof passed
and the controls proof stopped undecided as before
(tools/logs/equiv_controls.txt).

Not done
--------

- ``top_utilization`` stays in ``signoff/pending``, at 46.9% against 62%.
- ``equivalence_controls_top`` stays a 'tool:' row: tried again on this
  layout with the same verdict (tools/logs/equiv_controls.txt).
- The FIFO's read path lost 0.234 ns to its repeaters. The RTL's single
  mismatch term keeps the registered long wire from closing.
- No spare cells, no metal fill and no density check, as before.
