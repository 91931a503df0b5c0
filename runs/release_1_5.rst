Release 1.5
===========

.. image:: pnr_1_5_top.png
   :width: 600

Release 1.5 recovers power on the sustained workload at both levels, with the
power workload of the testbench and the reference model byte-equal to release
1.4's. Sign-off's ``power`` check, on the workload at the typical corner,
gives 33.24 mW for a partition against release 1.4's 37.35 mW (-11.0%), and
140.26 mW for the die against 162.76 mW (-13.8%). The goals are 33.6 mW and
146.4 mW. The function is unchanged but for the memory test: every bench run
passes against the model, both levels' netlists are proved equal to the RTL,
and the sky130 reference's echo output is identical in 13 of 13 runs.

The release also runs the memory BIST as March C-, which the specification
names, where it had run March X, and finds the first stages of the
synchronizers from the RTL hierarchy in the scan stitcher and the floorplan
and scan check (section Memory test and chain ends below).

Before: release 1.4 measured
----------------------------

``make power-breakdown`` reads sign-off's per-instance power
(``power/instances.tsv``) and the workload's activity of every pin
(``activity/activity.tcl``) with the routed DEF and sign-off's typical
extraction. It puts each register, SRAM and clock gate in its unit by name,
each combinational cell in the units of the registers that it feeds, and each
clock buffer in the units of the sinks below it, shared by count. A register
counts as gated when a clock gate stands between it and the clock port. It
ran on the sign-off outputs of release 1.4's ``make signoff`` (commit
fcc99c3), and runs/power_1_4 holds its output. The units of a level sum to
sign-off's total within 0.1%, which the script checks.

Release 1.4's partition drew 37.35 mW: clock network 4.52, sequential 14.57,
combinational 9.21 and SRAMs 9.05 mW. By unit:

=================  =========  ======  ==========  ======  =====================
Unit               Registers  Logic   Clock tree  SRAMs   Registers gated
=================  =========  ======  ==========  ======  =====================
Correlator lanes   4.40       7.39    1.65        \-      38 of 748 (5%)
Sample banks       0.46       0.36    0.11        7.80    128 of 128
Tap line           4.54       0.26    0.97        \-      719 of 719
Residual stage     1.77       0.40    0.52        \-      388 of 429
Peak unit          0.98       0.42    0.31        \-      281 of 317
Mask banks         0.03       0.08    0.01        1.25    32 of 32
Input register     0.89       0.17    0.31        \-      64 of 201
Pass control       0.44       0.02    0.19        \-      0 of 81
Registers          0.44       0.00    0.18        \-      0 of 84
Detector           0.28       0.10    0.08        \-      188 of 188
Window writer      0.16       0.01    0.07        \-      0 of 30
SRAM collar        0.14       0.01    0.06        \-      0 of 26
=================  =========  ======  ==========  ======  =====================

An idle flip-flop on an ungated clock costs about 6.2 uW, and its share of the
tree about 1 uW more. 487 of the partition's registers loaded in more than 90%
of cycles with data that changed in under 1% of them (2.45 mW), and the 688 registers of
the correlator lanes, though they changed, were clocked in every cycle while
only the 67% of cycles in a pass carry a lag group. The SRAMs were enabled
only for the window's writes and the passes' reads: each sample bank 957 and
909 cycles in two shots, against 512 writes and 512 reads a pass in the
workload's 2.75 passes a shot. Each pass from pass 2 on wrote every mask word
back, 256 a pass, although the bank held most of them unchanged.

The top's own cells drew 13.35 mW of the die's 162.76 mW: the 256 front-end
sample registers 2.44 mW, loading the bench's random data in every cycle
although the partitions take only the 512 window cycles in 2,048, and their
nets into the partitions 2.41 mW more. 780 of the top's registers loaded
unchanged data in nearly every cycle (3.45 mW), 265 of them in the link
output, clocked in every link cycle.

The clock trees: 591 cells in the partition over eight levels, 375 of them
at level 6 driving 2,347 sinks (6.3 a driver) for 2.37 mW, and 295 cells in
the top over twelve levels. Every clock net keeps a fanout of at most 8, because sign-off's
electrical check holds IHP clock nets to 8.

runs/power_1_5.rst gives every table of both levels before and after, with
each gate's enable duty and each SRAM's enable duty.

Plan and review
---------------

The plan gated, largest saving first: the top's front-end sample registers
by their channel's ``fe_blank``, the correlator lanes by their stages' valid
flags, the link output's record slots by their writes, the top's data
registers that loaded unchanged data, the partition's bank and configuration
registers, the pass control's settings, the peak unit's verdict and the
window writer. A review of the plan before the changes landed, on the
requirements, the specification and the plan alone, found four faults (R8-1
to R8-4 in the design review). The plan's partition saving was overstated by
0.24 mW and left 33.64 mW against 33.6 mW; two enables were unnamed, and one
natural reading of them took each shot's code from the shot before; and
gating the bank and configuration registers by their input strobes put
partition ports onto clock-gate enables. The fixes: the bank and
configuration registers were removed, and their buses are held by the top,
which two assertions check; the held configuration word loads on ``issue``;
and the SRAM collar's BIST registers were gated as well.

What changed
------------

The RTL changes, each from a line of the breakdown, are listed in the README.
Every gate is an ``ibe_clock_gate`` with its test enable on ``scan_en``, and
every gate in front of registers with a reset is also enabled during that
reset (R8-5: without it, 9 of 12 bench runs failed, because the bench's reset
never falls and the gated registers kept random values).

Two changes beyond the plan came from the first after-breakdown, 34.08 mW a
partition: a pass writes a mask word back only where one of its halves
gained an erasure (mask banks from 1.25 to 0.93 mW), and the residual stage's
echo terms and corrections (152 registers) load only in passes that erase,
with the word, window and group counters gated to their active cycles.

Five assertions in the RTL cover the enable-based claims: ``hold_shot`` and
``hold_bus`` (the top holds the shot and configuration buses after their
strobes), ``hold_window`` (every captured word is one that the top registered
with ``fe_blank`` low), ``tail_invalid`` (the peak unit's tail steps, which
read the lanes' held scores, never leave a valid candidate) and
``bus_enabled`` (no BIST access without ``BIST_EN``). ``make assertion-cases``
runs a bad copy of the RTL for each on the top bench, and each fails in its
assertion.

Layout
------

The deeper gated trees needed five changes to the flow, found over eight
trial layouts (runs/runs.csv, pnr-1.5-a to -h):

- the top's pins keep their shapes, not only their centres, within the
  spine band;
- SRAM read flops more than 100 um from their data pin are put under it, and
  repair keeps a 20% load margin, after a 512x64 read pin drove 0.07 pF;
- the partition gets the routed ECO stage, which gives an SRAM whose routed
  clock net passes 90% of its transition limit a buffer of its own;
- the clock ECO may put up to eight buffers in front of a partition;
- in flow mode ``scan_en`` reaches the top at 35% of the period and the
  partition at 60%, since the gated trees are 0.5 ns deeper. Sign-off holds
  ``scan_en`` constant in every mode but shift.

Memory test and chain ends
--------------------------

The BIST controller sequenced four elements, up(w0), up(r0, w1), down(r1,
w0), down(r0), six operations a word: March X, which misses the idempotent
and state coupling faults that March C- detects. ``bist_done`` rose 9,235
cycles after the start edge. A three-bit element counter now runs the six
elements of March C-, up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1,
w0), up(r0), with each background over the 512-word and then the 256-word
SRAMs; the collars compare each read with the broadcast data as before.
``bist_done`` rises 15,379 cycles after the start edge with ``bist_fail`` low,
at K = 8 and K = 4 (``make bench``, ``make bench-k4``), and the locked
bench's ``test=bist``, which fails under 15,360 cycles, passes. The bad copy of
the controller in ``make assertion-cases`` still fails ``bus_enabled``.

The scan stitcher and the floorplan and scan check matched the name pattern
``*sync*first*``, and no flop's name matches it: the first stages are the
``first`` flops of the ``ibe_sync`` and ``ibe_reset_sync`` instances, such as
``u_echo_fifo.u_write_gray.first[7]``. ``flow/sync_stages.py`` now lists every
synchronizer of a level from its RTL, elaborated in Yosys with the hierarchy
kept, and both scripts find each one's first-stage flops by that list, and
fail where a listed synchronizer has none. The top has 29 first stages in 12
synchronizers and the partition none. No chain of this layout ended on one,
so the stitcher moved none; the channel's chain 1 still has its port-driving
last flop moved, as before. The new bad case rewires the placed top so that
chain 19 ends on ``u_reset_control.u_hold_link.first``, and the check fails
``chain/19`` on it and on nothing else.

The first layout run with the new stitcher printed a line that the scan-flush
target's chain-length reader took for a chain, and ``make netlists`` stopped
on five channel chains. The line was reworded (commit 37ba207); the layout
was byte-identical.

Hand-off models
---------------

The block's Liberty models, as the model writer gave them, missed their check
at 39 of 5,964 port checks: the late arcs of 13 ``sample_clk`` outputs that
end long repeater chains stood up to 10.4 ps pessimistic against a tolerance
of about 4 ps. The hand-off rule now keeps the writer's model and fills every
output's delay tables from sign-off's timer at their own index points
(``flow/handoff_top_arcs.py`` and ``.tcl``). The models then pass at all
5,964 port checks, the worst a setup at the slow corner, +3.4 ps against
4.3 ps. runs/handoff.rst gives the three ways tried and the table.

Before and after
----------------

Figures of release 1.5 at commit 37ba207 (whole sign-off runs with
``--record`` on the working build, the project's checks, the routed flow):

==========================================  ===================  ===================
Figure                                      1.4                  1.5
==========================================  ===================  ===================
Partition power, typical, workload          37.35 mW             33.24 mW
Top's own cells                             13.35 mW             7.29 mW
Die power (top with four partitions)        162.76 mW            140.26 mW
Partition setup slow / hold fast / shift    +0.219 / +0.082 /    +0.381 / +0.080 /
                                            +11.00 ns            +11.02 ns
Top setup slow / hold fast / shift          +0.235 / +0.094 /    +0.392 / +0.087 /
                                            +14.56 ns            +14.03 ns
Flat setup / hold                           +0.155 / +0.094 ns   +0.380 / +0.060 ns
Partitions against the spine, slow / fast   -0.018..+0.004 /     -0.035..+0.054 /
                                            +0.003..+0.011 ns    +0.028..+0.067 ns
Clock ECO buffers a partition               2                    4 or 5
Worst transition, partition / top           0.894 / 0.880 ns     0.857 / 0.849 ns
Drop, both levels, VDD / VSS                0.219% / 0.248%      0.148% / 0.145%
Utilization, partition / top                62.6% / 46.9%        62.3% / 44.1%
Partition cell area                         535,413 um2          525,795 um2
Placed cells, partition / top               37,905 / 11,151      37,135 / 10,143
Logic cells in both levels                  132,981              131,429
Memory BIST, start to ``bist_done``         9,235 cycles         15,379 cycles
Coverage, lines / branches, partition       98.9% / 97.9%        98.9% / 97.0%
Coverage, lines / branches, top             99.1% / 98.1%        99.1% / 97.5%
Mutants, all / control, partition           93.3% / 75.0%        96.7% / 70.0%
Mutants, all / control, top                 93.3% / 85.0%        86.7% / 80.0%
==========================================  ===================  ===================

The top's worst path is still the FIFO's read data into the BIST capture
registers, now with 1,008 fewer placed cells in the spine. Before its ECO
stage the routed top had its partitions 0.44 to 0.46 ns early at the slow
corner and 0.14 to 0.16 ns at the fast (0.16 to 0.18 and 0.07 ns in release
1.4), with the spine's tree, which now holds the top's clock gates, at 16
levels where it had 12. The ECO put four or five buffers in front of each
partition, and each then stands within 0.07 ns of the spine at both corners. The mutant samples
changed with the RTL; runs/mutants.rst reads every survivor, and three are
listed misses of the locked testbench.

Records
-------

runs/power_1_4 and runs/power_1_5 (the breakdowns, written by ``make
power-breakdown``), runs/power_1_5.rst (its tables before and after),
runs/runs.csv (pnr-1.5-a to -i and the release rows), runs/signoff.csv
(recorded), runs/mutants.rst (survivors of release 1.5), runs/handoff.rst
(the hand-off views of release 1.5), the pictures
runs/pnr_1_5_top.png and runs/pnr_1_5_channel.png of the final layouts.

Clean sign-off
--------------

``make signoff`` ran on a clean clone of commit e24a1cd with an empty build
folder and an empty HOME, as one command, and ended with exit 0 after
3,495 s (58 min 15 s):

- ``SIGNOFF PASS ibe_channel`` (30 checks) and ``SIGNOFF PASS ibe_top`` (31
  checks), the record check among them against runs/signoff.csv. Both
  ``--release`` runs gave ``SIGNOFF PASS``.
- Every project check passed, each bad case failing as it must: the layout
  gate, the floorplan and scan check of the placed and routed levels with the
  new chain-end case, the drop of both levels, flat timing with the clock
  balance, scan flush (4 and 20 chains), reset from an unknown state, the
  sky130 echo output (13 of 13 identical), the flow's routed timing against
  sign-off (0.0 ps), the hand-off views (within 0.98 ps), the LEF, the scan
  table, the block's Liberty models (all 5,964 port checks) and the
  transition limit of every model.
- The final DEFs of both levels are byte-identical to the working build's,
  from which runs/signoff.csv was recorded and runs/power_1_5.rst written.

An earlier clean run, of commit 8709d55 before the models' output arcs were
filled from sign-off's timer, ended the same way in 41 min 45 s, with the
Liberty models' check pending on the row ``handoff_top_liberty``.

Still open
----------

- The top's utilization target stays open (signoff/pending, 44.1% against
  62%), and the controls proof of the top stays undecided ('tool:' row, tried
  again on the final layout, tools/logs/equiv_controls.txt). The proof on the
  copy with the scan data tied passes.
- Mutant 94 of the partition on the window writer's gate enable (R8-10), the
  top's drop-counter saturation (24) and a collar's ``bist_wide`` stuck at 1
  (108) survive; the testbench is locked in this release.
- Carried over: R4-9 (the no-beat rule is not enforced), the 20% transition
  repair margin not derived, no fill or density check, no spare cells.
