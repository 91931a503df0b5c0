Restart ECO
===========

Release 1.0 took a shot's window bank from the lowest bit of its shot number.
A restart of ``CTRL.RUN`` numbers shots from 0 again, so the restart's shot 0
could take the bank of an even last shot while that shot's third pass still
read it, and the interface asked for two shot periods between clearing and
setting the bit (design review R3-1, record Run-bit restart). Release 1.1
makes the bank a toggle of its own, as a functional ECO of the routed
partition. The top is not laid out again.

Change
------

``eco/restart_rtl.patch`` changes one block of ``ibe_channel_input``: at every
shot start the bank toggles, and the shot's code and number go into the bank
it moves to. The first shot after a reset goes to bank 1. Shot starts are
never closer than one shot period, also after a restart (shot 0 of a restart
comes at least one period and one cycle after the last start), so consecutive
shots always use different banks, and no bank is reused while a pass reads
it. The review of the change (design review R5-1 to R5-5) found no fault in
the RTL. It found stale documents, a boundary rule that the specification had
wrong, and a bench that could not tell the fix from the hazard, and those
were mended. The model is per shot and models no bank, so it is unchanged.

``eco/restart_tests.patch`` adds three bench tests in two runs and makes the
bench number shots by the sequencer's boundary rule:

- ``test=restart`` clears ``CTRL.RUN`` in the window, in each of three passes
  and in the result beats of shots that take three passes on every channel,
  after even and odd last shots, and sets it again before the boundary and
  then at every sample cycle from the earliest restart through the window
  where release 1.0 failed, and at coarser offsets past two periods. Every
  record is checked against the model. It checks 47 restarts at K = 8 and 48
  at K = 4, and prints ``FIGURE restarts_checked``, which the ECO's sign-off
  configurations hold as a goal.
- ``test=beat_resets`` asserts ``sample_rst_n`` alone and ``link_rst_n`` alone
  inside a partition's result beats (design review R4-11), and checks every
  record of the shots after each reset.
- ``test=reset_losses``, added after the first sign-off runs of release 1.1,
  checks the losses that design review R5-5 states. A sample reset and
  ``bist_mode`` each cut a shot in its window and in each of its three
  passes, and a sample reset and a link reset each empty a FIFO that holds
  two shots' records while ``echo_ready`` is low. No record of a lost shot
  may come out, the next shot must be exact, and its ``DROP_COUNT`` must be
  0. It checks 12 lost shots and prints ``FIGURE losses_checked``, which the
  ECO's configurations also hold as a goal.

The sign-off bench holds twelve runs at most, so the bench's run list and the
sign-off configurations run ``test=beat_resets`` and ``test=reset_losses`` as
one run, ``test=reset_outcomes``, which resets both domains between them.
Each can still be run alone by its own name.

The test patch also adds ``restart_1``, ``beat_resets_1`` and
``reset_losses_1`` to the run list of the sky130 comparison.

Last, the patch gives ``test=config``'s shot 0 a ramp on each channel that
rises by 24 a sample, which the detector flags with RISE_MIN 20 and not with
28. The run writes RISE_MIN 28 during that window, so the ramp must still be
erased, and the model's check before the shot makes sure that the two values
give different records. A detector that takes the write within the window
gives PASSES 3 in place of 2 in all 16 of shot 0's records (runs/mutants.rst).

Test patch alone on release 1.0
-------------------------------

``test=restart`` fails on the release 1.0 RTL at both K, and every other run
passes. Offsets count in sample cycles from the last shot's start.

=====  ===================  ===============================================
K      Offsets that failed  What was wrong
=====  ===================  ===============================================
8      2,049 to 2,064       Lags and scores, on two to four channels
8      2,065 to 2,072       Scores on one or two channels
8      2,069 to 2,082       Shot number 0 in place of 2, in the cases whose
                            last shot was shot 2
4      3,313 to 3,352       Lags and scores on every channel, and the shot
                            number where the last shot was shot 2
4      3,414                Lags and scores on every channel
4      3,612                Shot number only
=====  ===================  ===============================================

A last shot that is itself shot 0 cannot show the shot-number fault, so
offsets 2,070 to 2,088 with such a last shot came out exact. In an earlier run
of the same test the shot number was also wrong at 2,084. Odd last shots, the
set before the boundary, and restarts at 2,148 and later at K = 8 or at
3,712 and later at K = 4 gave exact records. At K = 4 the unsafe span is
therefore about 300 cycles, inside release 1.0's two-period rule.

A typical line at K = 4::

  ERROR record mismatch (seen/expected) LAG 1500/4032 SCORE 32896/34768:
    shot 0 ch 0 rank 1 valid 1 passes 3 lag 1500 score 32896

With the RTL patch, ``test=restart`` (47 restarts checked at K = 8, 48 at
K = 4) and every other run pass at both K, 12 of 12 runs each, and the unit
benches pass with their bad cases failing as they must. ``test=beat_resets``
passes on both RTLs at both K (11 shots and 176 records checked, one shot
dropped and counted by the link reset). The restart run simulates 1.12 ms at
K = 8 and takes 9 to 21 s of the bench's time, depending on the machine's
load, which is longer than the other runs.

``test=reset_losses`` passes on the changed RTL at K = 8 and K = 4 (13 of 13
runs each). It failed, as it must, on three scratch copies of the RTL: with
the FIFO's read side not cleared by a sample reset (records of an unexpected
shot at the first case), with its write side not cleared by a link reset (10
of 12 losses checked, the held records came out), and with the merger
counting the rising edge of the link reset (``DROP_COUNT 1, expected 0`` in
the link-reset case alone). The copies were not kept.
``test=reset_outcomes`` passes at K = 8 (22 shots and 352 records checked,
one shot dropped and counted by the link reset of the beat cases, 12 losses
checked) in 3.8 s. The bad copies were run with ``test=reset_losses`` alone.

Layout
------

The start is ``build/pnr/ibe_channel/7_route.odb`` as the released flow
rebuilds it. A clean clone rebuilt both levels with DEFs whose SHA-256 equal
those of release 1.0's sign-off runs (``eco/release_1_0.sha256``, checked by
``make eco-start-check``), and the start's flow figures are those of the
release (setup +0.231 ns, hold +0.072 ns, 62.2%).

``eco/netlist_diff.py`` simulates the start's netlist and the changed RTL's
synthesis over 4,096 random patterns with register outputs, ports and macro
outputs as shared inputs, and compares every register, macro and clock-gate
input and every output. 81 inputs differ: the D inputs of ``window_bank``,
of the 64 ``bank_code`` registers and of the 16 ``bank_number`` registers.
For each it copies the new netlist's logic, reusing any start net with the
same simulated value, and sweeps the start logic that no load reads any more.
``eco/restart_eco.tcl`` takes out the fill, adds the cells at the mean of
their pins, legalizes them with every start cell locked, repairs with every
start cell and untouched net held, routes the touched nets again, checks
antennas and fills the rows. The whole ECO stage takes about a minute.
The equivalence proofs of the ECO's netlist against the changed RTL pass,
with the control rule off and on.

=================================  ========
Figure (sign-off ``frozen``)       ECO
=================================  ========
Cells added                        195
Cells removed                      184
Cells resized                      0
Cells moved                        0
Nets rerouted                      558
=================================  ========

The ECO's script counts 321 touched nets. Sign-off counts 558, because it
also counts nets whose wires the router moved beside them. The partition's
frozen items all pass: ports, pins, pin order, outline, clock tree and
placement, with the 184 removed cells excepted by name. The LEF abstract is
byte-identical to the release's. At the top every kind passes with every
layer (22 items), because the top's DEF is the release's.

Slack of the partition, sign-off run on the release 1.0 layout against the
ECO's layout:

===========================  ===========  ===========
Check                        Release 1.0  ECO
===========================  ===========  ===========
Setup, func, slow            +0.628 ns    +0.628 ns
Setup, func, typical         +1.567 ns    +1.543 ns
Setup, func, fast            +2.054 ns    +2.041 ns
Hold, func, fast             +0.101 ns    +0.101 ns
Hold, func, slow             +0.329 ns    +0.329 ns
Setup, shift, slow           +10.020 ns   +9.959 ns
IR drop                      0.038%       0.038%
Power, workload              36.66 mW     36.68 mW
===========================  ===========  ===========

The top's layout checks on the ECO's views gave setup +0.867 ns and hold
+0.077 ns (release 1.0: +0.865 and +0.077 ns).

``runs/eco_restart_changes.png`` shows the 180 cells of the netlist patch that
stayed after repair, in red, over the routed partition. They lie in a box of
417 x 206 um beside the input registers.

When this record was written, the sky130 comparison's run list
(``tb/reference/runs.txt``) did not yet hold the new runs. The test patch then
added ``restart_1``, ``beat_resets_1`` and ``reset_losses_1``, and the release
1.1 runs in runs/release_1_1.rst compared all 13 runs, identical in each. The
ECO adds no spare cells, and the figures above come from runs on this
machine's build with the ECO's configurations checked one group at a time,
before the whole runs of runs/release_1_1.rst.
