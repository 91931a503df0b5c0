Hand-off views and their timing check
=====================================

``make handoff`` built the views for chip integration in a checkout of commit
627cdf0, from the layout that both passing sign-off runs judged. The views are
written to ``build/handoff/``, one folder per level, with ``manifest.tsv``
beside them. The target took 69 seconds with four threads. The layout and the
synthesized netlists were held as they were (``make -o``), so the layout was
not rebuilt for this run.

Views
-----

=====================  ==================================  ====================
View                   Files per level                     Corner or mode
=====================  ==================================  ====================
GDS                    ``LEVEL.gds``                       none
IHP netlist            ``LEVEL_ihp.v``                     none
sky130 netlist         ``LEVEL_sky130.v``                  none
SPEF                   ``LEVEL_CORNER.spef``               slow, typ, fast
IHP constraints        ``LEVEL_ihp_MODE_CORNER.sdc``       each mode and corner
sky130 constraints     ``LEVEL_sky130_MODE.sdc``           each mode
Partition abstract     ``ibe_channel.lef``                 none
Partition timing       ``ibe_channel_CORNER.lib``          slow, typ, fast
=====================  ==================================  ====================

The manifest lists all 40 files with their size, SHA-256, the build file each
is made from, the commit and ``git describe --dirty`` of the checkout, and the
sign-off run of the level. That column gives the run's verdict, the time at
which its ``report.json`` was written (the report holds no date of its own),
and whether the run read the same ``final.def``. For the sky130 views it says
``no sign-off run``, because the reference is only synthesized. The target
fails when a listed view is missing or empty, or when a constraints file
contains a ``source`` line.

The IHP netlist is written from the routed DEF without the fill cells. It has
the same cells and nets as the netlist that sign-off exported, and only the
order of the partition instances' pins differs.

Parasitics
    Sign-off extracts in OpenROAD with the kit's rules and the technology
    LEF's via resistances, and then scales the capacitance by 1.12 at the slow
    corner and 0.88 at the fast. The hand-off extracts the same way, so all six
    SPEF files are equal to sign-off's, line for line, except the date line.
    The layout tool's own extraction was tried first and rejected. It gave 2.1%
    more capacitance in all (276.9 pF against 271.2 pF on the top), and about
    15% more on 1% of the nets. Timed in the layout tool, it moved the top's
    worst setup at the slow corner by -44 ps and its worst hold by +18 ps.
    The flow's database also carries a via resistance of 2 ohm where the LEF
    gives 20, from the wire estimates, so the hand-off reads the DEF with the
    LEFs instead.

Constraints
    An IHP SDC is written by ``write_sdc`` from the linked layout, one session
    per mode and corner, after the corner's SPEF is read. It sources nothing.
    The port budgets count from the register nearest the mean clock arrival,
    and that register changes with the corner (``sample[25]`` at slow,
    ``sample[32]`` at fast in sign-off), so one file per corner keeps the
    budgets that sign-off judged. Library names are left out of cell
    references. The sky130 SDCs are written from the reference netlists with
    the ``ss_100C_1v60`` cells and the SRAMs' typical views, the corner of
    their synthesis, with ideal clocks.

Checking the views
------------------

``make handoff-check`` starts one session for each mode and corner (func,
shift and bist at slow and fast). Each reads only the top's netlist, SPEF and
SDC and the partition's LEF and Liberty from ``build/handoff``, with the cell
and SRAM views that sign-off reads (the flow platform's copy of the cell
Liberty, the kit's SRAM views, -55 C for the fast SRAMs). It times with
on-chip variation, the SDC's 5% derates and recovery, removal and gating
checks, and compares the worst setup and hold with the figures of
``build/signoff/ibe_top/report.json``. It fails when the manifest does not
name a sign-off run of the same layout, when a loaded net has no parasitics,
or when a figure differs by more than the tolerance.

The check times in OpenROAD, the timer that sign-off runs. The layout tool's
timer was compared with it on the same views at func, slow, over all 9,345
endpoints. Half of them agreed within 0.2 ps, but outputs whose delay counts
from a reference register differed by up to 166 ps, because the layout tool
takes that register's early arrival with pessimism removed where sign-off
takes its late arrival. Elsewhere 46 setup and 200 hold endpoints differed by
more than 5 ps, up to 35 ps for setup and 55 ps for hold. The two that were
read came from single cell arcs (an ``a221oi_1`` at 137 ps against 187 ps, a
``buf_2`` at 371 ps against 405 ps). No tolerance derived from the views would
cover that.

Tolerance
    The netlist, SPEF and Liberty are those that sign-off timed, and the
    timer is the same, so only two things can differ. Figures and constraint
    values are rounded to 1e-6 ns on both sides, for which the check allows
    1 ps. The reference registers of the port budgets can differ where two
    registers lie within a fraction of a picosecond of the mean, because the
    hand-off SDC is written by the layout tool. At typ and fast they did
    (``sample[10]`` against ``sample[32]``, 0.3 ps apart at fast). A port path
    moves by the difference in clock arrival between the two registers, so the
    check measures it at each corner, early and late, for each clock, and adds
    the largest to the 1 ps.

Results
-------

The six sessions took 45 seconds, and the target 47 seconds, on four threads.

======  ======  ======  ==========  ==========  ==========  =========
Mode    Corner  Check   Sign-off    Hand-off    Difference  Tolerance
======  ======  ======  ==========  ==========  ==========  =========
func    slow    setup   0.550952    0.550952    +0.000000   0.001000
func    slow    hold    0.210944    0.210944    +0.000000   0.001000
func    fast    setup   1.959158    1.959493    +0.000335   0.001335
func    fast    hold    0.057700    0.057700    -0.000000   0.001335
shift   slow    setup   15.080344   15.080345   +0.000001   0.001000
shift   slow    hold    0.210859    0.210859    -0.000000   0.001000
shift   fast    setup   17.322689   17.322682   -0.000007   0.001335
shift   fast    hold    0.057713    0.057713    -0.000000   0.001335
bist    slow    setup   0.550952    0.550952    +0.000000   0.001000
bist    slow    hold    0.210944    0.210944    +0.000000   0.001000
bist    fast    setup   1.959158    1.959493    +0.000335   0.001335
bist    fast    hold    0.057700    0.057700    -0.000000   0.001335
======  ======  ======  ==========  ==========  ==========  =========

All slacks are in ns. Each worst path is the one that sign-off reports
(``scan_in[0]`` into ``u_channel0`` for setup at slow and ``fe_sample0[44]``
at fast, ``echo_ready`` in shift, and the echo FIFO's write data for hold).
The +0.335 ps at fast is the shift between the two reference registers.

``make handoff-check-cases`` times func at slow with the SDC stripped of its
``set_timing_derate`` lines, and requires the check to fail. It did, with
setup +0.257 ns and hold +0.065 ns away from sign-off. A top SPEF cut short
by hand gave 6,166 loaded nets without parasitics and failed too, but that
case is not kept.

The block's own views
---------------------

Release 1.2 adds a LEF abstract of ``ibe_top``, a Liberty model for each mode
at the slow and fast corners and func at typical, and a scan chain table.
``make handoff-check`` checks them too, and ``make handoff-check-cases``
shows that each comparison fails on its bad input. These figures come from
the release 1.2 layout of commit 77f1a19, with the top's sign-off run of the
same layout.

The LEF's outline and all 436 pins (434 signal pins on Metal3, and ``VDD``
and ``VSS`` on the 84 TopMetal2 straps) equal the GDS's pin shapes and
labels. The router's own abstract gave the supplies correctly but blocked
each layer as one rectangle over the whole die, pins included, so the
obstructions are rebuilt with an opening round each pin of its layer's
minimum spacing. The moved-pin case
(``tests/cases/handoff_lef_moved_pin.sed``) failed with ``FAIL pin
echo_data[0] differs``.

The scan chain table traces all 20 chains through the routed netlist, port
to port: chains 0 to 15 run through one partition chain each (756, 756, 756
and 753 flops), chains 16 to 18 on ``sample_clk`` hold 419, 419 and 418
flops of the top, and chain 19 on ``link_clk`` 424. None has a lockup latch,
and every flop is clocked on the rising edge. A top DEF whose ``scan_in[16]``
net has lost its first load (``tests/cases/handoff_scan_chain_broken.sed``)
made the tracer fail with ``FAIL chain 16: 0 next elements``.

Each Liberty model is written by the router's timer from the hand-off SDC
without its driving cell, with the hand-off SPEF of its corner. Its delay
arcs carry no derates, so the check times a model with the SDC's derates, as
a user must. A model sits alone in a wrapper netlist with the hand-off SDC's
port budgets. Those budgets count from an inner register that the model does
not have, so the check converts them with that register's clock arrival,
measured on the routed top. Each port's slack is then compared with the
top's sign-off run at that port. Four ports bounded by
``set_max_delay -ignore_clock_latency`` (``bist_mode``, ``bist_start`` and the
two resets) are held out, because no model arc can carry such a bound.

The tolerance of each port is the sum of these terms, each measured:

======================  ==========================================================  ============
Term                    How it is measured                                          Largest
======================  ==========================================================  ============
Rounding                1 ps                                                        1 ps
Reference register      clock arrival at the SDC's reference register against       1.0 ps
                        sign-off's
Clock pin               clock arrival at the model's clock pin against the cells    5.5 ps
                        of the routed clock net
Input pin               data arrival at the model's pin against the cells of its    20 ps
                        routed net
Timer (inputs)          the router's timer against sign-off's on the same           12 ps
                        netlist, SPEF and SDC
Interpolation           linear table lookup against a quadratic through the
                        nearest three points, at each port's slew and load          3.4 ps
======================  ==========================================================  ============

The timer term covers ``echo_ready`` in shift mode, where ``test_mode`` holds
one input of a gate constant and the router's timer leaves out the slew of
the disabled arc (0.26 ns against sign-off's 0.15 ns at that gate's output),
which moved the hold check by 38 ps on release 1.1's layout and by 12 ps on
this one.

With these terms 5,782 of the 5,964 port checks pass and 182, at 51 ports,
do not (``handoff_top_liberty`` in ``signoff/pending``):

======  ======  ======  ==========  =========  ================
Mode    Corner  Check   Worst diff  Tolerance  Port
======  ======  ======  ==========  =========  ================
func    slow    setup   -23.6 ps    15.4 ps    ``cfg_data[17]``
func    slow    hold    +7.9 ps     7.9 ps     ``fe_gain1[3]``
func    typ     setup   -21.5 ps    11.6 ps    ``cfg_data[17]``
func    fast    setup   -19.3 ps    9.8 ps     ``cfg_data[17]``
func    fast    hold    +15.6 ps    11.3 ps    ``cfg_data[17]``
shift   slow    hold    +7.9 ps     7.9 ps     ``fe_gain1[3]``
======  ======  ======  ==========  =========  ================

shift and bist give the func figures otherwise. The worst inputs are the
long configuration nets from the east edge, which a model holds as one
lumped capacitance at its pin, so that the driving cell sees the whole net
at once and the model reads them slow. The outputs over their tolerance
(the scan outputs and the front-end gain outputs among them) differ by a few
ps more than rounding and interpolation allow, and their cause is not found.
A changed arc (``tests/cases/handoff_lib_changed_arc.sed``, ``echo_valid``
1 ns slower) failed by +0.897 ns in hold, as it must.

Release 1.3
-----------

Release 1.3's views come from its layout on the kit's views (commit bbb0340),
checked against the top's sign-off run of the same layout, in the working
build that the clean run reproduced (runs/release_1_3.rst).

The hand-off views agree with sign-off exactly at the slow corner and within
10.6 ps at the fast corner, against a tolerance of 11.6 ps. The hand-off SDC
of the fast corner counts its port budgets from another register than
sign-off's (``u_code_table.read_data[29]`` against
``u_echo_merger.g_channel[1].entries[24]``), because the router's timer and
sign-off's find a different register nearest the mean clock arrival, and the
two registers' clocks arrive about 10 ps apart. The reference register term
of the tolerance covers it.

The LEF (outline and 436 pins) and the scan chain table pass as before. The
Liberty models miss their check at 556 of 5,964 port checks, against 182 in
release 1.2, but by less: the worst is 14.4 ps against 7.3 ps, at
``scan_out[16]`` (setup, slow).

======  ======  ======  ==========  =========  ================
Mode    Corner  Check   Worst diff  Tolerance  Port
======  ======  ======  ==========  =========  ================
func    slow    setup   -14.4 ps    7.3 ps     ``scan_out[16]``
func    slow    hold    +7.6 ps     7.3 ps     ``scan_out[2]``
func    typ     setup   -10.7 ps    8.9 ps     ``fe_gain1[1]``
func    fast    setup   -9.0 ps     8.1 ps     ``echo_data[40]``
func    fast    hold    -9.7 ps     10.5 ps    ``cfg_data[16]`` (passes)
======  ======  ======  ==========  =========  ================

shift and bist give the func figures. All but four of the misses are at
outputs (``echo_data``, ``fe_gain``, ``fe_blank`` and ``scan_out``), whose
models read them 8 to 14 ps late, and the inputs that missed in release 1.2,
the long configuration nets, now pass. A model holds each port net as one
lumped capacitance, and the port nets are long: the pins stand on the die
edge in a band that reaches up to 200 um above and below the spine, beside
the partitions, where the top has no rows, so each port's buffer sits in the
spine at a median 350 um from its pin (the routed top's DEF, 434 ports).
Pins within the spine's height, on two layers, would shorten those nets; that
change of the floorplan was not made in this release.

Release 1.4
-----------

Release 1.4 puts the top's pins within the spine, on Metal3 and Metal5, with
every port's first or last cell within 100 um of its pin (a median 34.8 um,
the furthest 51.9 um, against 350 um and 889 um in release 1.3), and sets a
1.0 ns transition limit in every SDC (runs/release_1_4.rst). The views come
from its layout (commit fcc99c3), checked against the top's sign-off run of
the same layout.

The Liberty models pass their check at all 5,964 port checks, and the row
``handoff_top_liberty`` has left ``signoff/pending``:

======  ======  ======  ==========  =========  ====================
Mode    Corner  Check   Worst diff  Tolerance  Port
======  ======  ======  ==========  =========  ====================
func    slow    setup   -2.9 ps     3.6 ps     ``echo_data[39]``
func    slow    hold    -25.9 ps    26.8 ps    ``fe_sample3[1]``
func    typ     setup   -3.3 ps     3.9 ps     ``scan_out[18]``
func    typ     hold    -1.5 ps     3.3 ps     ``scan_in[17]``
func    fast    setup   -1.4 ps     3.0 ps     ``scan_out[18]``
func    fast    hold    -0.5 ps     2.0 ps     ``fe_sample2[35]``
======  ======  ======  ==========  =========  ====================

shift and bist give the func figures. The outputs now lie within 3.3 ps of
sign-off, against 8 to 14 ps before. The largest difference is an input's
hold at the slow corner, 25.9 ps at ``fe_sample3[1]``, whose tolerance is
mostly the input pin term: the port's buffer drives a net to the front-end
registers that the model holds at its pin. The LEF (outline and 436 pins, 258
signal pins on Metal3 and 176 on Metal5) and the scan chain table pass as
before.

The hand-off views agree with sign-off within 0.11 ps at every mode and
corner, against 10.6 ps at the fast corner in release 1.3. The two still
count the port budgets from different registers (for ``sample_clk``,
``u_echo_merger.g_channel[1].entries[18]`` against
``u_code_table.read_data[25]``), whose clocks arrive within 0.3 ps of each
other at the fast corner and up to 24.4 ps apart at the slow, early against
late. The tolerance takes that in (25.4 ps at the slow corner), and the
worst paths at the slow corner start at a register.

``make handoff-limits`` reads every hand-off model and SDC of both levels: 10
models with 3,623 pins and 24 SDCs, every pin within 1.0 ns and every SDC
setting it. On release 1.3's views it failed at every pin, whose limits were
the cells' 2.507 ns, and at every SDC.

Not checked
-----------

The partition's views are not timed by a target. Timed once by hand against
the partition's sign-off run, func at slow agreed exactly and at fast setup
differed by 0.4 ps. The sky130 SDCs were read back with the reference
netlists without errors or warnings, and their slack was not judged.

Release 1.5
-----------

The views of release 1.5 were written and checked on its layout against the
top's sign-off run of the same layout. The hand-off netlist, SPEF and SDC
time within 0.98 ps of sign-off in every mode and corner (tolerances 1.98 and
2.10 ps), the reference registers of the two SDCs now arriving within 0.8 ps
at the slow corner and 1.0 ps at the fast. Every model pin and SDC holds the
1.0 ns limit. The LEF (outline and 436 pins) and the scan chain table pass.

The models as the writer gave them missed their check at 39 of 5,964 port
checks, every one a setup check at the slow corner, at 13 ``sample_clk``
outputs that end long repeater chains (``scan_out[0]`` to ``[4]``, ``[8]``
to ``[11]``, ``[16]`` to ``[18]`` and ``bist_fail``), the same 13 in func,
shift and bist. The worst was ``scan_out[18]``, 10.4 ps pessimistic against a
tolerance of 4.0 ps. At a clock slew of 0 and no load beyond the port's own
net, sign-off's timer without derates gives ``scan_out[18]`` 4.8551 ns from
``sample_clk``, and the model's two rising arcs give 4.7684 and 4.8646 ns; the
larger, which setup takes, is 9.5 ps above, while the early arcs agree with
sign-off's earliest arrivals within 1 ps. Over eight outputs the late arcs
stood 2.9 to 3.2 ps above sign-off on short paths (``fe_gain1[4]``,
``fe_blank[2]``), 4 to 5 ps on ``scan_out[5]`` and ``scan_out[12]``, and 8
to 10 ps on ``bist_fail`` and the scan outputs that cross the die through
long repeater chains (``scan_out[18]`` through 14 buffers, ``bist_fail``
through 10). Three ways were tried:

- The writer with the SDC's derates set to 1.0 gave the same tables, so the
  derates play no part, and none of the timer's delay calculators reproduces
  the late arcs.
- OpenROAD's own model writer, on func slow, gave every output 26 to 27 ps
  optimistic, which a hand-off model must not be.
- The writer's model is kept, and every output's delay tables are filled from
  sign-off's timer at their own index points (``flow/handoff_top_arcs.py``
  and ``flow/handoff_top_arcs.tcl``): the hand-off netlist, SPEF and SDC timed
  at each clock slew and port load without derates, as the writer's tables
  are, the latest arrival going into the late arc and the earliest into the
  early one. The timer takes a new port load into an annotated net only when
  the SPEF is read after it, as the writer and sign-off read it; without
  that, the first trial kept the SDC's 0.02 pF and read ``echo_data[11]``
  98 ps slow. This way was taken.

With the filled tables the models pass at all 5,964 port checks, and the row
``handoff_top_liberty`` has left ``signoff/pending`` again:

======  ======  ======  ==========  =========  ====================
Mode    Corner  Check   Worst diff  Tolerance  Port
======  ======  ======  ==========  =========  ====================
func    slow    setup   +3.4 ps     4.3 ps     ``scan_out[4]``
func    slow    hold    -3.0 ps     3.8 ps     ``scan_out[11]``
func    typ     setup   +2.5 ps     4.1 ps     ``scan_out[9]``
func    typ     hold    -1.0 ps     2.9 ps     ``fe_sample1[10]``
func    fast    setup   +0.8 ps     2.0 ps     ``fe_sample3[63]``
func    fast    hold    -0.9 ps     2.1 ps     ``fe_sample3[27]``
======  ======  ======  ==========  =========  ====================

shift and bist give the func figures. The remaining differences are the
interpolation between the tables' index points, which the tolerance counts.
On func slow the filling changed table values by at most 14.9 ps at port
loads up to 0.3 pF, most of all in the late arcs, and by more than 20 ps only
at loads of 0.86 pF and more, up to 146 ps at 2.4 pF, the largest load of
the tables.
