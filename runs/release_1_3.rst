Release 1.3
===========

.. image:: pnr_1_3_top.png
   :width: 600

Release 1.3 is a new layout of both levels on the installed IHP kit's own
views: cell Liberty revision 0.1.4 at every corner, the kit's technology and
cell LEFs, and the kit's SRAM views, in the flow, flat timing, the hand-off
views and both sign-off configurations. Up to release 1.2 the flow and
sign-off read the flow platform's copies, with cell Liberty 0.1.3. The RTL
is release 1.2's. The specification's section Kit views gives the views and
how the platform's copies differ.

Before: release 1.2 on the kit's Liberty
----------------------------------------

``tools/kit_liberty_1_2.sh`` timed release 1.2's routed layouts, from the
build folder of ``make signoff`` at 77f1a19, on the kit's cell Liberty. The
layouts cannot take the kit's technology LEF without a new layout (their DEF
names the platform's TopVia generate rules), so this step changes the Liberty
alone: the partition's timing views were written again from its routed
database on 0.1.4, one session a corner, and sign-off's ``timing`` group ran
at both levels, each with its own ``--out``, with configurations that differ
from release 1.3's only in keeping the platform's LEFs and layouts. Flat
timing and its clock balance followed.

The partition misses setup by 13 ps, and the top carries the miss into each
partition's clock pin (the partition paths row, a minimum period check on the
partition's view). The top's own paths and hold stay positive. The worst
setup and hold of func, shift and bist at the slow and fast corners are the
middle column of the tables in the section Against release 1.2 below.

Flat timing: setup -0.014 ns at the slow corner (the same path in all four
partitions), hold +0.068 ns at the fast; FLAT TIMING FAIL. The partitions'
clocks lie -0.039 to -0.023 ns from the spine's at the slow corner and
+0.004 to +0.042 ns at the fast, within the 0.1 ns limit.

The ten worst setup paths at the slow corner, func mode (``flow/worst_paths.tcl``
on the runs above; stages are the cells on the data path):

Partition:

========  ======================================================  =========================================  ======
Slack     Start                                                   End                                        Stages
========  ======================================================  =========================================  ======
-0.0126   ``u_correlator.g_lane[0].u_lane.score[0]``              ``u_peak_unit.candidate_clear``            35
+0.1546   ``u_correlator.g_lane[0].u_lane.score[0]``              ``u_peak_unit.candidate_lag[0][0]``        37
+0.1664   ``u_pass_control.pass_number[1]``                       ``u_collar.g_bank[1].u_mask_bank`` A_ADDR  17
+0.2081   ``u_correlator.g_lane[0].u_lane.score[0]``              ``u_peak_unit.candidate_score[0][16]``     35
+0.2236   ``u_correlator.g_lane[0].u_lane.score[0]``              ``u_peak_unit.candidate_score[0][12]``     35
+0.2383   ``u_peak_unit.candidate_score[0][4]``                   ``u_peak_unit.echo_valid``                 21
+0.2491   ``u_correlator.g_lane[0].u_lane.score[0]``              ``u_peak_unit.candidate_score[0][15]``     35
+0.2681   ``u_pass_control.erase_threshold[2]``                   ``u_residual.new_erasure``                 24
+0.2836   ``u_correlator.g_lane[0].u_lane.score[0]``              ``u_peak_unit.candidate_score[0][9]``      35
+0.2886   ``u_correlator.g_lane[0].u_lane.score[0]``              ``u_peak_unit.candidate_score[0][13]``     35
========  ======================================================  =========================================  ======

Top:

========  ======================================================  =========================================  ======
Slack     Start                                                   End                                        Stages
========  ======================================================  =========================================  ======
+0.2809   ``u_bist_collar.expect_delay[1]``                       ``u_bist_collar.fail``                     17
+0.5959   ``u_echo_merger.index[1]``                              ``u_echo_merger.push_word[21]``            19
+0.6104   ``u_channel2/scan_out[2]``                              ``scan_out[10]``                           6
+0.6145   ``u_channel2/scan_out[3]``                              ``scan_out[11]``                           6
+0.6527   ``scan_in[10]``                                         ``u_channel2/scan_in[2]``                  5
+0.6577   ``scan_in[16]``                                         ``u_frontend_ports.sample[133]`` SCD       3
+0.6671   ``u_reset_control.u_link_in_sample.q``                  ``u_top_registers.cfg_write[0]``           15
+0.7179   ``u_channel0/scan_out[3]``                              ``scan_out[3]``                            5
+0.7776   ``u_echo_merger.index[1]``                              ``u_echo_merger.push_word[23]``            19
+0.7831   ``scan_in[9]``                                          ``u_channel2/scan_in[1]``                  7
========  ======================================================  =========================================  ======

Why 0.1.4 reads slower: ``flow/kit_views.py`` finds the delay, setup and hold
tables of the two revisions equal within 0.1%, while 392 of 412 input pin
capacitances became ranges whose upper end is 11.6% larger on average, and up
to 63% larger, at the slow corner. Sign-off times the late paths with the
upper end, so every gate sees more load.

Closure on the kit's views
--------------------------

Both levels were laid out again from release 1.2's netlists (synthesis
already read the kit's Liberty, and both kits' netlists are byte-identical to
release 1.2's), with the flow repairing to its 0.25 ns margin on 0.1.4.

Partition, the correlator into the peak unit's ``candidate_clear``: the path
is 35 to 37 stages of the peak unit's compare of eight lane scores, and it
was closed in release 1.2 on 0.1.3's lighter pin loads. Repaired on 0.1.4 its
slack is +0.412 ns (37 stages). The partition's worst path is now
``u_pass_control.pass_number[1]`` into the mask bank's ``A_MEN`` (+0.241 ns,
14 stages), then the sample bank's read data into its holding registers
(+0.359 ns). Placed cells fell from 37,844 to 36,963 and the routed
utilization from 62.6% to 62.1%, still over the 62% target.

Top, the BIST collar's ``expect_delay[1]`` to ``fail``: the compare of the
BIST read data takes the code table's read data and the FIFO's, each against
the expected bit. The FIFO's 32 capture registers followed the FIFO's pins to
the east end of the spine, x = 2,374 to 3,092 um, while ``expect_delay``
(x = 838 um) and ``fail`` (x = 1,044 um) followed the code table's at the west
end. The expected bit ran 1.6 mm east to the FIFO's comparators and their
result 1.6 mm back, over the three long nets. A placement guide
(``flow/top_floorplan.tcl``, 200 x 50 um under the code table) now holds the
capture, delay and fail registers of the collar together, so that the
compare is local and the distance is taken by the FIFO's read data into the
capture registers, a path bounded at one sample period (8 ns) from the
FIFO's read clock. The first layout on the kit's views, without the guide,
gave +0.046 ns at global route and +0.131 ns routed before the ECO stage (the
flow's own mode); with it the figures are +0.353 ns and +0.396 ns. In sign-off's
func mode the routed top before its ECO stage reads +0.469 ns, the same as
after it, and the collar path reads +1.686 ns. The ECO stage changed no setup
path; it adds the antenna diodes and the clock buffers.

The top's worst path is now the FIFO's read data into the capture registers
(+0.469 ns): the FIFO's read takes 5.56 ns at the slow corner, and one
``sg13g2_buf_2`` drives each 1.6 mm net (about 0.47 pF) with a slew of 1.5 ns,
within the cells' 2.5 ns limit. Buffering these nets along their length would
leave more margin; it was not done.

Clock balance after the top's ECO stage: the partitions lie -0.048 to
+0.005 ns from the spine at the slow corner and +0.043 to +0.051 ns at the
fast, flat and in the stage alike (difference 0.000 ns).

Against release 1.2
-------------------

Figures from sign-off runs. "1.2 platform" is release 1.2's own sign-off
(runs/release_1_2.rst), "1.2 kit Liberty" the runs above, and "1.3 kit
views" release 1.3's sign-off. The slack rows were written by
``flow/slack_compare.py``.

Partition:

================  ===============  ===============  ===============
Check             1.2 platform     1.2 kit Liberty  1.3 kit views
================  ===============  ===============  ===============
func slow setup   +0.232 ns        -0.013 ns        +0.241 ns
func slow hold    +0.276 ns        +0.233 ns        +0.325 ns
func fast setup   +2.226 ns        +2.171 ns        +2.131 ns
func fast hold    +0.084 ns        +0.069 ns        +0.096 ns
shift slow setup  +10.230 ns       +10.172 ns       +10.363 ns
shift slow hold   +0.276 ns        +0.233 ns        +0.325 ns
shift fast setup  +12.979 ns       +12.950 ns       +13.077 ns
shift fast hold   +0.084 ns        +0.069 ns        +0.096 ns
bist slow setup   +0.232 ns        -0.013 ns        +0.241 ns
bist slow hold    +0.276 ns        +0.233 ns        +0.325 ns
bist fast setup   +2.226 ns        +2.171 ns        +2.131 ns
bist fast hold    +0.084 ns        +0.069 ns        +0.096 ns
================  ===============  ===============  ===============

Top:

==========================  ===============  ===============  ===============
Check                       1.2 platform     1.2 kit Liberty  1.3 kit views
==========================  ===============  ===============  ===============
func slow setup             +0.377 ns        +0.281 ns        +0.469 ns
func slow hold              +0.358 ns        +0.295 ns        +0.334 ns
func slow partition paths   +0.231 ns        -0.014 ns        +0.236 ns
func fast setup             +2.031 ns        +1.964 ns        +1.967 ns
func fast hold              +0.118 ns        +0.060 ns        +0.082 ns
func fast partition paths   +4.813 ns        +4.679 ns        +4.857 ns
shift slow setup            +14.497 ns       +14.476 ns       +14.464 ns
shift slow hold             +0.358 ns        +0.295 ns        +0.334 ns
shift slow partition paths  +32.231 ns       +31.986 ns       +32.236 ns
shift fast setup            +17.250 ns       +17.119 ns       +17.034 ns
shift fast hold             +0.118 ns        +0.060 ns        +0.082 ns
shift fast partition paths  +36.813 ns       +36.679 ns       +36.857 ns
bist slow setup             +0.377 ns        +0.281 ns        +0.469 ns
bist slow hold              +0.358 ns        +0.295 ns        +0.334 ns
bist slow partition paths   +0.231 ns        -0.014 ns        +0.236 ns
bist fast setup             +2.031 ns        +1.964 ns        +1.967 ns
bist fast hold              +0.118 ns        +0.060 ns        +0.082 ns
bist fast partition paths   +4.813 ns        +4.679 ns        +4.857 ns
==========================  ===============  ===============  ===============

Across the levels and the rest:

=============================================  =====================  =====================  =====================
Figure                                         1.2 platform           1.2 kit Liberty        1.3 kit views
=============================================  =====================  =====================  =====================
Flat setup, slow, and hold, fast               +0.231 / +0.084 ns     -0.014 / +0.068 ns     +0.240 / +0.068 ns
Partitions against the spine, slow             -0.039 to -0.025 ns    -0.039 to -0.023 ns    -0.048 to +0.005 ns
Partitions against the spine, fast             +0.005 to +0.044 ns    +0.004 to +0.042 ns    +0.043 to +0.051 ns
Flow against sign-off, worst slack             0.1 ps or less         not run                0.0 ps
Static drop, partition                         0.030%                 not run                0.028%
Static drop, top, VDD and VSS                  0.199%, 0.234%         not run                0.186%, 0.201%
Static drop, both levels, VDD and VSS          0.229%, 0.262%         not run                0.214%, 0.228%
Partition utilization, routed                  62.6%                  62.6%                  62.1%
Top utilization, routed                        43.4%                  43.4%                  43.3%
Placed cells, partition and top                37,844 and 8,647       the same               36,963 and 8,371
Logic cells of both levels (sign-off size)     132,981                132,981                132,981
Power, typical, partition and top              37.2 / 161.9 mW        not run                37.2 / 161.6 mW
Top wire length                                1.304 m                the same               1.375 m
Hand-off views against sign-off                within 0.4 ps          not run                within 10.6 ps
Top Liberty models over tolerance              182 of 5,964           not run                556 of 5,964
=============================================  =====================  =====================  =====================

Why figures moved against release 1.2:

- Top hold at the fast corner fell from +0.118 to +0.082 ns, and flat hold
  from +0.084 to +0.068 ns. Release 1.2's own layout reads +0.060 and
  +0.068 ns on the kit's Liberty, so the Liberty moved them, not the new
  layout. The top's worst hold runs from ``scan_in[13]`` into
  ``u_channel3``'s ``scan_in[1]``; the flat one from
  ``u_frontend_ports.pin_gain[23]`` to the output ``fe_gain3[5]``, whose
  budget flat timing counts from a partition register. Both stay positive
  with the 50 ps hold uncertainty.
- The partition's fast setup and the top's fast and shift setup fell by up
  to 0.2 ns, all with several ns to spare.
- The partitions' clocks moved later at the fast corner (+0.043 to
  +0.051 ns), within the 0.1 ns limit: the ECO stage chose buffer counts that
  keep the slow corner, which binds, within -0.048 to +0.005 ns.
- The partition's utilization fell 0.5 points, because repair on the kit's
  Liberty left 881 fewer cells; it stays over 62%.
- The top's wire length rose 5.4%, with the 32 nets from the FIFO to the
  capture registers, and runs/signoff.csv is recorded again.
- The hand-off views agree with sign-off within 10.6 ps at the fast corner
  (exact at the slow), because the hand-off SDC counts its fast port budgets
  from another register than sign-off (runs/handoff.rst); the tolerance
  covers it.
- The top's Liberty models miss at more ports, but by less (runs/handoff.rst).

Runs
----

``make signoff`` ran through as one command, exit 0, in a clean clone of
commit bbb0340 with an empty build folder and an empty HOME, in 54 minutes
55 seconds, beside a CI run of the same commit. It synthesized and laid out
both levels, whose final DEFs had the same SHA-256 as those of the working
build that the figures above and runs/signoff.csv were taken from, signed
off both levels with ``signoff/ibe_channel.toml`` and ``signoff/ibe_top.toml``,
ran the project's own checks, the correlation with sign-off and the hand-off
views with their checks, and ended with the release runs::

  gate: ibe_channel 7_route PASS
  gate: ibe_top 8_antenna PASS
  SIGNOFF PASS ibe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ibe_top: 31 passed; not applicable: frozen, rebuilt, faults
  ir levels: PASS (VDD 0.2140%, VSS 0.2283% summed over the levels)
  FLAT TIMING PASS (func slow setup +0.2398 ns, func fast hold +0.0678 ns)
  flush: PASS, 4 chains
  flush: PASS, 20 chains
  reset: PASS, every control output known after reset      (both levels)
  13 passed, 0 failed (echo output SAME in ihp, sky130, rtl)
  correlation ibe_channel: PASS, every figure within 10 ps of sign-off
  correlation ibe_top: PASS, every figure within 10 ps of sign-off
  HANDOFF CHECK PASS
  HANDOFF TOP CHECK PENDING: the LEF and scan table pass, the Liberty models' miss is listed in signoff/pending
  SIGNOFF PASS ibe_channel (--release): 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ibe_top (--release): 31 passed; not applicable: frozen, rebuilt, faults

Every bad case of the project's checks failed as it must: the floorplan and
clock balance cases, the summed drop, flat timing (a tightened clock, a
missing SPEF and a partition clocked early), the scan chain and reset, the
sky130 comparison, the hand-off views (an SDC without derates) and the
block's views (a moved pin, a changed arc and a broken chain). The manifest
begins with ``# numbat-ibe release 1.3, commit bbb0340``. Both kits'
synthesized netlists are byte-identical to release 1.2's, so the sky130
reference is untouched.

A clean clone of the same commit ran ``.ci/run`` with an empty HOME to exit 0
in 1,409 seconds, beside the run above, and a clean clone of bf78023, after
the comment change in ``flow/top_floorplan.tcl`` and the documents, in 1,295
seconds, with final DEFs byte-identical to the release run's.

Before the clean run, the working build's first top sign-off was started
while the partition's run was still going; its LVS and DRC then could not take
the partition as signed off, LVS stopped with "nothing shows that this macro
is clean", and DRC read the whole partition inside the top. Run again after
the partition's, it passed; the top's run must follow the partition's.

The equivalence checker's control rule was tried again on the top
(``make equivalence-top EQUIV_CONTROLS_top=on``): the function proof passed
and the controls proof stopped undecided as before
(tools/logs/equiv_controls.txt).

Not done
--------

- ``handoff_top_liberty`` stays in ``signoff/pending``: 556 of 5,964 port
  checks over their tolerance, the worst 14.4 ps against 7.3 ps, nearly all
  at outputs, from port nets up to 900 um long that a model lumps
  (runs/handoff.rst).
- ``top_utilization`` stays in ``signoff/pending`` at 43.3% against 62%.
- ``equivalence_controls_top`` stays a 'tool:' row: tried again on this
  layout with the same verdict (tools/logs/equiv_controls.txt).
- The FIFO's read data nets into the BIST capture registers are driven by one
  buffer each over 1.6 mm.
- No spare cells, no metal fill and no density check, as before.
