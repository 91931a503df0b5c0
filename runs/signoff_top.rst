Top-level sign-off
==================

First whole run
---------------

The first whole sign-off run of ``ibe_top`` read the layout of commit
a08228a (the top rerouted after the scan-enable nets were renamed), with the
partition of the passing run in ``runs/signoff_channel.rst``. It took 19
minutes. 26 checks passed and four failed::

  FAIL  crossings    12 of 13 items passed, 124 s
          fail reset/sample_rst_n: link_rst_n reaches u_echo_merger.u_buffer_gate.u_cell.GATE,
          which is no flip-flop, link_rst_n to u_echo_fifo.write_gray[0]: stage 1 of 2
          (u_echo_fifo.write_gray[0]) must feed one flip-flop of its own clock and nothing
          else, and feeds u_echo_fifo.u_write_gray.first[0] ... and 98 more
  FAIL  design       13 of 14 items passed, 165 s
          fail bench/writes: 1 places where the bench writes a file: tb/ibe_top_tb.sv:723 $fopen
  FAIL  drc          3 of 4 items passed, 1110 s
          fail rule/TM2.bR: 20 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one
          line is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um'
          at (1593.08, 1107.73) in ibe_top ... and 17 more
  FAIL  levels       0 of 1 items passed, 0 s
          fail ibe_channel: build/signoff/ibe_channel/report.json says PASS, but changed
          since: rtl/common/ibe_reset_control.sv
  SIGNOFF FAIL ibe_top (not signed off): 26 passed; failed: design, crossings, drc, levels

Crossings
  The raw ``link_rst_n`` reached 102 data inputs in the sample domain: the
  FIFO's write pointer, the merger and the top registers, all of which the
  link reset clears through ``link_reset_in_sample``. The RTL selected
  ``~link_function_rst_n`` for that signal in test mode and the synchronized
  copy otherwise. Synthesis merged that select with the functional reset's own
  test-mode bypass into one AND-OR structure in which ``test_mode = 0`` no
  longer blocks the reset synchronizer's output, so the pin passed through
  the synchronizer's clear-to-output arc into the other domain. The logic is
  redundant and glitch-free, but it is not the synchronizer structure that the
  check requires. The crossed resets are now held inactive in test mode
  (``~link_running_sync & ~test_mode``) instead of bypassed, and the crossing
  check passes on the rerouted top (13 of 13 items).

Design
  The echo log that the netlist comparison reads was written with ``$fopen``.
  The bench now prints each accepted beat as an ``ECHO`` line under
  ``+echo_log``, and the comparison takes the beats from the log.

DRC
  The 20 faults lie on signal wires that the router ran on TopMetal2 within
  5 um of a 20 um supply strap, over more than 50 um. The router's rules leave
  that wide-metal spacing out. The straps leave 10 um gaps, so TopMetal2 has
  no legal signal track beside them, and the top's signals now stop at
  TopMetal1. TopMetal2 carried 3,818 um of signal wire before, out of
  1,534,118 um.

Levels
  The partition's run had passed on the RTL before the crossing fix, and the
  check counts every RTL file of the bench. The partition is run again on the
  new RTL, although its own netlist does not change.

The other checks passed on this layout:

=========================================  ===========
Figure (first run)                          Value
=========================================  ===========
Setup slack, func and bist, slow corner    +0.052 ns
Hold slack, func, fast corner              +0.086 ns
Placed cells of the top, cell area         9,348, 175,979 um2
Power of the workload, typical corner      160.1 mW (147.8 mW in the partitions and SRAMs)
Static IR drop, fed at the strap ends      0.058%
Lines and branches covered                 99.1%, 97.5%
Mutants caught, all and control            93.3%, 85.0%
LVS                                        12 of 12 items
=========================================  ===========

After both fixes the top was rerouted, and ``--only
slack,electrical,crossings,routing`` on it gave setup +0.631 ns and hold
+0.102 ns with every item passing.

Second whole run
----------------

The second run read the layout of commit 31a5448 (the RTL with the crossed
resets held off, the top's signals below TopMetal2) and the partition's run on
the same RTL. It passed 29 checks, crossings, design, DRC and levels among
them, and failed one::

  FAIL  antenna      0 of 1 items passed, 49 s
          fail nets: 1 nets break an antenna rule: u_frontend_ports.sample[22] on Metal3
          at u_channel0/in_sample[22] (ratio 280.49, at most 200.00)
  SIGNOFF FAIL ibe_top (not signed off): 29 passed; failed: antenna

The router's own antenna check had found no net. It leaves out the gate area
and the inner ratio (``ANTENNAMAXAREACAR``, 43.4 on Metal3) that the
partition's LEF gives for each pin, so a top wire that climbs to Metal3 near a
partition input before it reaches its diode passes there. The diode beside
this pin had been placed 26 um away and was joined through Metal4. The
layout flow now runs OpenROAD's check on each routed level, the gate fails on
any net it lists, and the top's new stage ``8_antenna`` puts a diode against
the partition pin of each listed net and reroutes it
(``runs/pnr_die_7mm2.rst``).

Final run
---------

The final run read the layout of commit 56e3137, with the die within 7 mm2
and the antenna stage, and the partition's passing run on the same GDS and
RTL. It took 23 minutes and passed every check::

  PASS  lvs          12 of 12 items passed, 689 s
  PASS  mutants      2 of 2 items passed, 832 s
  PASS  drc          3 of 3 items passed, 1161 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS ibe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================================  ======================  ======================
Figure                                     First run               Final run
=========================================  ======================  ======================
Die                                        3,363.36 x 2,102.10 um  3,346.08 x 2,091.60 um
Setup slack, func and bist, slow corner    +0.052 ns               +0.551 ns
Hold slack, func, fast corner              +0.086 ns               +0.058 ns
Clock skew at the top's registers, port    not recorded            0.216 ns, 0.129 ns
skew
DRC markers                                20 (TM2.bR)             0
Antenna nets                               0                       0
Signal wire on TopMetal2                   3,818 um                0
Placed cells of the top                    9,348                   9,447
Power of the workload, typical corner      160.1 mW                160.0 mW
Static IR drop, fed at the strap ends      0.058%                  0.054%
Lines and branches covered                 99.1%, 97.5%            99.1%, 98.0%
Mutants caught, all and control            93.3%, 85.0%            93.3%, 85.0%
Cells of both levels as placed                                     133,980
=========================================  ======================  ======================

The project's own checks then ran on the outputs of both final runs
(``runs/flat_timing.rst``, ``runs/netlists.rst``): flat timing passed in every
mode at both corners, and the static drop of both levels summed to 0.071% on
VDD and 0.070% on VSS against 3%.

Run on the layout with the 203.40 um spine
------------------------------------------

``make signoff`` on a clean clone of commit b85ca50 (layout of commit
ab055e3) rebuilt both levels, ran the partition and then the top, and then
the project's own checks across the levels, in 52 minutes. The top's run
took about 17 minutes::

  PASS  slack        69 of 69 items passed, 100 s
  PASS  crossings    13 of 13 items passed, 100 s
  PASS  clocks       24 of 24 items passed, 155 s
  PASS  coverage     3 of 3 items passed, 541 s
  PASS  ir           2 of 2 items passed, 562 s
  PASS  lvs          12 of 12 items passed, 620 s
  PASS  mutants      2 of 2 items passed, 888 s
  PASS  drc          3 of 3 items passed, 992 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ibe_top: 31 passed; not applicable: frozen, rebuilt, faults

=========================================  ===============  ===============
Figure                                     Before           This run
=========================================  ===============  ===============
Die                                        3,346.08 x       3,292.32 x
                                           2,091.60 um      2,058.00 um
Setup slack, func, slow corner             +0.551 ns        +0.865 ns
Hold slack, func, fast corner              +0.058 ns        +0.077 ns
Setup slack, shift, slow corner            +15.08 ns        +14.64 ns
Port skew, sample_clk, slow corner         not recorded     0.197 ns
Lines and branches covered                 99.1%, 98.0%     99.1%, 98.1%
Mutants caught, all and control            93.3%, 85.0%     93.3%, 85.0%
Cells of both levels                       133,980          133,189
Signal wire on TopMetal2                   0                24,195 um
Router violations, DRC markers             0, 0             0, 0
Power of the workload, typical corner      160.0 mW         159.0 mW
Static IR drop, VDD and VSS                0.054%, 0.053%   0.206%, 0.233%
=========================================  ===============  ===============

The drop rose with the narrower TopMetal2 straps, as the specification's
sizing expects (about 0.3% at the workload's current), and stays within the
top's 1.5%. No TM2.bR marker was found beside the 4.8 um straps.

The project's own checks of that run all passed:

=================================  =========================================
Check                              Result
=================================  =========================================
``make ir-levels``                 VDD 0.244%, VSS 0.270% of the 3% a rail
``make flat-timing``               setup +0.615 ns, hold +0.073 ns, every mode
``make netlists``                  20 of 20 chains flushed, every control
                                   output known after reset, sky130 echo
                                   output the same as the IHP netlist's in
                                   all ten runs
``make handoff-check``             every mode at slow and fast within
                                   0.6 ps of sign-off
=================================  =========================================

Flat timing shows the partitions' registers clocked 0.17 ns before the
spine's at the slow corner (2.055 against 2.228 ns) and 0.06 ns before at the
fast corner, against 0.22 ns on the first layout. The flow's own check of the
routed top gave -0.011 and +0.003 ns after its ECO buffer, because its
extraction uses the platform's via resistances, a tenth of the kit's, and no
corner scaling of capacitance, where sign-off uses both. The ECO therefore
added one buffer a partition where sign-off's parasitics would call for two.
Every flat path meets timing.
