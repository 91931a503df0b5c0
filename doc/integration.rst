Chip integration
================

numbat-ibe is delivered as one hard block, ``ibe_top``, for IHP SG13G2. It
contains four copies of the hardened channel partition ``ibe_channel`` in a 2x2
array around a horizontal spine, which carries the top's logic, the code
table and the echo FIFO. The front end of the four receiver channels connects
on the west edge, and the link, configuration and test ports are on the east
edge. The block contains 131,429 cells and 18 SRAMs as placed (release 1.5's
sign-off run of the top, runs/release_1_5.rst). Its function is given in the specification, and its
ports, registers and records in the interface description. Figures that
depend on the layout name the run that gave them.

What you receive
----------------

``make handoff`` writes the views into ``build/handoff``, one folder per
level, with ``manifest.tsv`` beside them. Build them from the checkout of the
release after both levels have passed sign-off.

===================  ================================  ====================
View                 Files per level                   Corner or mode
===================  ================================  ====================
GDS                  ``LEVEL.gds``                     none
IHP netlist          ``LEVEL_ihp.v``                   none
sky130 netlist       ``LEVEL_sky130.v``                none
SPEF                 ``LEVEL_CORNER.spef``             slow, typ, fast
IHP constraints      ``LEVEL_ihp_MODE_CORNER.sdc``     each mode and corner
sky130 constraints   ``LEVEL_sky130_MODE.sdc``         each mode
Partition abstract   ``ibe_channel.lef``               none
Partition timing     ``ibe_channel_CORNER.lib``        slow, typ, fast
Block abstract       ``ibe_top.lef``                   none
Block timing         ``ibe_top_MODE_CORNER.lib``       each mode at slow and
                                                       fast, func at typ
Scan chains          ``ibe_top_scan_chains.tsv``       none
===================  ================================  ====================

Every IHP view of the block was laid out, extracted and timed on the installed
IHP kit's own views: the ``sg13g2_stdcell`` cell Liberty revision 0.1.4
(November 2025) at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, the kit's technology LEF ``sg13g2_tech.lef`` (TopMetal1
pitch 3.28 um) and cell LEF, and the kit's SRAM views, whose fast corner is
``fast_1p32V_m55C``, the only fast corner the kit characterizes. Time the
block with the same revision. Revision 0.1.3, which the IHP platform of
the flow scripts carry, has the same delay tables but smaller input
pin capacitances, and reads the block's paths faster (specification, Kit
views).

Every IHP and sky130 SDC sets a maximum transition of 1.0 ns on the design,
one eighth of the sample period, and every pin of the partition's views and
the block's models allows 1.0 ns or less (an input a little less, for its
internal wire). Drive the block's inputs within that limit. The SRAMs inside
hold their own tighter limits (specification, section Transition limit).

The manifest lists every file with their size, SHA-256 and source file, the
commit of the checkout and the sign-off run of the level. Before you use an
IHP view, check that its sign-off column gives ``PASS`` for this layout. The
sky130 views have no sign-off run, because that build is only the
synthesized reference.

The top's GDS contains the partitions, the SRAMs and the cells. The IHP
netlist is written from the routed layout without the fill cells, and it
instantiates ``ibe_channel`` four times. Each SPEF comes from one nominal
extraction with the kit's rules, with the capacitance scaled by 1.12 for the
slow corner and 0.88 for the fast, as sign-off extracts.

``ibe_top.lef`` is the block's abstract for your floorplan and router. It
gives the die outline, every signal pin with its layer and shape as in the
GDS, ``VDD`` and ``VSS`` as pins on the TopMetal2 straps, and obstructions on
every layer that the block uses, open only at the pins. Each Liberty model
``ibe_top_MODE_CORNER.lib`` carries the port timing against ``sample_clk``
and ``link_clk``, the pin capacitances, and the clock pins with their
latencies as min and max clock tree paths. The models' delay arcs carry no
on-chip variation, so time them with the derates of the hand-off SDC of the
same mode and corner. ``ibe_top_scan_chains.tsv`` lists each of the 20 chains
with its ``scan_in`` and ``scan_out`` bit, its length, its clock and edge, and
the partition chain that it passes through. You can also time the block from
its netlist and SPEF with the partition's Liberty views, as the views check
does, or flat with the partition's netlist and SPEF.

Outline, orientation and pin sides
----------------------------------

============================  ====================================================
Region                        Size (release 1.5)
============================  ====================================================
Die                           3,290.40 x 2,056.74 um, 6.767 mm2
Core                          from (25.44, 26.46) to (3,264.48, 2,029.86) um
Partition                     1,604.64 x 896.00 um
============================  ====================================================

The die is a 1.6:1 rectangle within 7 mm2.

All 434 signal pins stand at the die edge within the spine, from y = 926.46
to 1,129.86 um above the south edge, on Metal3 (258 pins) and Metal5 (176),
each 0.72 um by 0.20 um and at least two tracks from the next. The north and
south edges have none.

=====  ======================================================================  ====
Edge   Ports                                                                   Pins
=====  ======================================================================  ====
West   ``sample_clk``, ``sample_rst_n``, ``fe_sample0-3``, ``fe_gain0-3``,     286
       ``fe_blank``
East   ``link_clk``, ``link_rst_n``, ``echo_data``, ``echo_valid``,            148
       ``echo_ready``, ``cfg_data``, ``cfg_valid``, ``cfg_ready``,
       ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``bist_mode``,
       ``bist_start``, ``bist_done``, ``bist_fail``
=====  ======================================================================  ====

Each edge has 484 slots on the two layers, so the west edge uses 59% and
the east edge 31% of them (release 1.5). ``sample_clk`` is at (0.40, 1,028.16) um and
``link_clk`` at (3,290.00, 1,028.16) um, the spine's middle, and each port's
first or last cell stands within 53 um of its pin (release 1.5). The pin
placer orders the other pins for wire length, and the order can change with
every layout, so take the positions from ``ibe_top.lef`` or the GDS of the
release that you integrate. Release 1.3 and earlier put the pins in a band
up to 200 um beyond the spine, on Metal3 alone.

Place the block in orientation R0, as delivered. Every check was made in that
orientation only, and a mirror about the vertical axis would put the front
end on the east edge.

The block uses every routing layer. The cells' rails are on Metal1, the
partitions route signals on Metal2 to TopMetal1, and the top routes Metal2 to
TopMetal2, which it shares with its supply straps. The SRAMs block Metal1 to
Metal4. Route none of the chip's wires over the block on any layer. The
obstructions of ``ibe_top.lef`` keep your router off it. Your only
connections to the block are its Metal3 and Metal5 pins and the ends of its
TopMetal2 straps.

Supply hook-up
--------------

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal, and it is
signed off from 1.08 V at 125 C to 1.32 V at -40 C. The top's supply pins
are its TopMetal2 straps, which run west to east across the whole die.

============================  ==================================
Strap                         Value
============================  ==================================
Layer                         TopMetal2
Width                         4.8 um
Pitch of a VDD and VSS pair   48 um
VDD to VSS, centre to centre  24 um
Straps on each net            42 (specification, section Power)
============================  ==================================

Connect both ends of every strap to your grid, on TopMetal2 at the block's
west and east edges. The grid was sized and analysed with that feed, and a
strap fed at one end only drops four times as much at its far end.

Your grid must carry the design current of 400 mA. That is three times the
133 mA that the sustained workload drew when the grids were planned, to cover
data with more activity than the testbench's. The workload now draws
140.3 mW, 117 mA, at 1.2 V at the typical corner (release 1.5's sign-off run
of the top).

The 3% static drop per rail is shared by the block's two levels and counted
from the strap ends, with ideal supplies there. Whatever your grid drops
before the strap ends adds to it and must come from the chip's budget.

===========================  ==============  ===========================  =======================
Part of the path             Budget          Analysed with                Measured
===========================  ==============  ===========================  =======================
Inside a partition           1.5% (18 mV)    feed at its TopMetal1 pins   0.026%
Top, from the strap ends     1.5% (18 mV)    ideal supplies at both ends  VDD 0.122%, VSS 0.120%
Both levels, per rail        3% (36 mV)      sum of the two levels        VDD 0.148%, VSS 0.145%
Chip grid to the strap ends  the chip's own  not analysed                 none
===========================  ==============  ===========================  =======================

The measured figures come from the sign-off runs of both levels of release
1.5 and their sum by ``make ir-levels``, at the workload's current. The
specification calculates about 0.3% for the top's straps at that current.

Clocks and resets
-----------------

==============  ====  =================  ==============
Clock           Edge  func and bist      Scan shift
==============  ====  =================  ==============
``sample_clk``  West  125 MHz (8.0 ns)   25 MHz (40 ns)
``link_clk``    East  100 MHz (10.0 ns)  25 MHz (40 ns)
==============  ====  =================  ==============

Setup is timed with 3% of the period as uncertainty and hold with 50 ps. The
two clocks need no phase or frequency relation, and every path between them
passes a synchronizer. The block builds its own clock trees, each behind a
buffer beside its clock pin. The mean clock arrival at its port registers is
2.354 ns on ``sample_clk`` and 1.349 ns on ``link_clk`` at the slow corner,
and 1.034 ns and 0.553 ns at the fast (release 1.5's sign-off run of the
top). The Liberty models carry the same latencies as clock tree paths. The
partitions' registers are clocked within 0.067 ns of the spine's at both
corners. Your tree must allow for these
latencies, because the port budgets count from them.

Both resets are active low. They are asserted asynchronously and released
through two-flop synchronizers, and each one is also synchronized into the
other domain, so that every crossing is cleared on both sides.

====================  ================================================================
Event                 Effect
====================  ================================================================
``sample_rst_n`` low  The sample domain and the four partitions are reset. Two to
                      three link cycles later the FIFO read side, the link output and
                      the link side of the configuration handshake are reset, which
                      empties the FIFO and drops a register write still waiting to
                      cross. ``cfg_ready`` falls on the third or fourth ``link_clk``
                      edge
``link_rst_n`` low    The link domain is reset, and ``cfg_ready`` and ``echo_valid``
                      fall at once. Two to three sample cycles later the FIFO write
                      side and the sample side of the handshake are reset, and the
                      shot being written is counted as dropped
Both low              Every register of the block is reset
====================  ================================================================

Hold each reset low for at least 80 ns, which is eight link cycles and ten
sample cycles. Both clocks must run while a reset is low, because each reset
reaches the other domain through that domain's synchronizer. A shorter pulse
can leave the other domain's side of a crossing uncleared.

No port accepts a transfer while the logic behind it is in reset.
``cfg_ready`` is low while the link domain is in reset and while the sample
domain's reset is seen in the link domain. ``echo_valid`` falls with
``cfg_ready``, on the third or fourth ``link_clk`` edge after ``sample_rst_n``
falls. A record taken on an earlier edge is whole, and none leaves after it
until the reset has ended. Once ``cfg_ready`` is high again, the first
access is handled as any other, and the first beat after any reset is a
whole record. A reset of the link alone keeps the registers, which sit in the
sample domain. A reset of the sample domain returns them to their reset
values, ``CTRL.RUN`` among them, so write them again.

Port budgets
------------

Every budget is an external delay, counted from the mean clock arrival at the
block's registers on that clock. Each input is driven by an ``sg13g2_buf_4``
and each output drives 20 fF. Hold is checked with an external delay of 0.

==========================================================  ==========  ================  ==============
Ports                                                       Clock       func and bist     Scan shift
==========================================================  ==========  ================  ==============
``fe_sample0-3`` in, ``fe_gain0-3`` and ``fe_blank`` out    sample_clk  65%, 5.2 ns       50%, 20 ns
``echo_ready``, ``cfg_data``, ``cfg_valid`` in              link_clk    45%, 4.5 ns       50%, 20 ns
``echo_data``, ``echo_valid``, ``cfg_ready`` out            link_clk    45%, 4.5 ns       50%, 20 ns
``bist_done``, ``bist_fail`` out                            sample_clk  50%, 4.0 ns       50%, 20 ns
``scan_in[18:0]``, ``scan_out[18:0]``                       sample_clk  50%, 4.0 ns       50%, 20 ns
``scan_in[19]``, ``scan_out[19]``                           link_clk    50%, 5.0 ns       50%, 20 ns
``sample_rst_n``, ``link_rst_n``, ``bist_start`` in         none        bound to 8 ns     bound to 40 ns
``bist_mode`` in                                            none        bound to 8 ns in  held at 0
                                                                        func, held at 1
                                                                        in bist
``scan_en``, ``test_mode`` in                               none        held at 0         held at 1
==========================================================  ==========  ================  ==============

The west ports leave 2.8 ns inside the block, and their flops in the analog
front end must not be retimed. The asynchronous inputs are bounded only to
their synchronizers and have no hold check. ``scan_en`` and ``test_mode`` are
constant in each mode, so a change of either one is not timed.

The port delays count from the clock at one reference register, the one
nearest the mean arrival. That register differs by corner (``sample[25]`` at
the slow corner and ``sample[32]`` at the fast in sign-off), so the hand-off
gives one IHP SDC per mode and corner, each written from the layout with that
corner's SPEF. Each file sources nothing, holds the 5% derates, drivers and
loads, and names cells without their library. The sky130 SDCs have ideal
clocks.

Scan and memory BIST
--------------------

``test_mode`` is static and high only on the tester. It bypasses the reset
synchronizers and holds inactive the reset that each domain carries into the
other, so each domain is reset from its own pin alone. For scan shift, set
``test_mode`` and ``scan_en`` high, hold ``bist_mode`` low and both resets
high, and run both clock ports at 25 MHz. The 20 chains run from ``scan_in``
to ``scan_out``, and no chain crosses a clock domain.

==========  ============================  ==========  ====================
Bits        Owner                         Clock       Flops in each chain
==========  ============================  ==========  ====================
4n to 4n+3  ``u_channel<n>``, n = 0 to 3  sample_clk  741, 741, 741, 738
16 to 18    top                           sample_clk  420, 420, 418
19          top                           link_clk    424
==========  ============================  ==========  ====================

The lengths come from the scan flush of the routed netlists in release
1.5's ``make signoff``, and ``ibe_top_scan_chains.tsv`` gives the same. The
longest chain takes 741 shift cycles, 29.6 us at 25 MHz. No chain ends on the
first stage of a synchronizer. Most chains end on a flop without a reset,
so ``scan_out`` can be unknown in functional mode, and you must not use it
there.
The constraints have no capture mode, and no test patterns or fault coverage
are delivered.

For memory BIST, keep ``test_mode`` and ``scan_en`` low and run both clocks at
their functional rates.

#. Raise ``bist_mode``. The functional logic of both domains is then held in
   reset, the shot in progress is lost and the FIFO is emptied.
#. Give ``bist_start`` a rising edge. A March C- test, ten operations a word,
   runs over all 18 SRAMs with a background of zeros and then of ones. A start
   edge while it runs is ignored, and so is an edge while ``bist_mode`` is low.
#. Wait for ``bist_done``. The test takes 15,379 sample cycles, 123.0 us
   (testbench run ``test=bist`` of release 1.5, at K = 8 and at K = 4).
   ``bist_fail`` is then valid and high if any compare failed. ``bist_done`` stays high until ``bist_mode`` falls or a new test starts.
#. Lower ``bist_mode``. The block runs as after a reset, with the FIFO empty.

The test writes every SRAM, the code table among them, and the registers are
reset with the functional logic. Write the registers and the code table
again before you set ``CTRL.RUN``.

Rules at the ports
------------------

The block relies on its environment for the rules below, which the interface
description gives in full.

- The front end must present window sample word t in the t-th cycle in which
  ``fe_blank[n]`` is low at the pin, byte 0 being the earliest sample. The
  block holds ``fe_blank[n]`` low for exactly the 512 cycles of channel n's
  window.
- A transfer on ``cfg`` or ``echo`` takes place on a rising ``link_clk`` edge
  at which valid and ready are both high. The sender must hold ``cfg_data``
  and ``cfg_valid`` until ``cfg_ready`` takes the word. ``echo_valid`` does
  not wait for ``echo_ready``, and once high it stays high with
  ``echo_data`` unchanged until the transfer.
- A configuration packet is a header word followed by ``COUNT`` data words,
  which the decoder counts, so send every packet whole. A link reset also
  resets the decoder, so send a packet that it cut short again from its
  header. Writes are performed in the order in which they were taken.
- After power-up, write the registers and the code table, and then set
  ``CTRL.RUN``. Write the code of every shot number before that shot starts.
- A register write takes effect at the next window or shot, and one taken
  within 40 sample cycles of a window's start or a pass 1 start may take
  effect at either shot.
- You can clear and set ``CTRL.RUN`` at any moment. A restart numbers shots
  from 0 again, and every shot that started before it is sent whole. Release
  1.0 needed the bit to stay clear for two shot periods, 4,096 sample cycles
  (32.8 us) at K = 8, before it was set again. Release 1.1 removed that rule
  (record Restart ECO).
- The receiver may hold ``echo_ready`` low. The FIFO holds eight shots, and
  later shots are dropped and counted in the next records sent.

Memory and clock cells
----------------------

The 18 SRAMs and the clock gates sit behind wrappers. The memory and
clock-cell map gives the sky130 cell that each one replaces and its read
timing.

===================  =========================  ===================================
Function             Count and place            IHP cell
===================  =========================  ===================================
Sample bank, 512x64  8, two per partition       ``RM_IHPSG13_1P_512x64_c2_bm_bist``
Mask bank, 256x16    8, two per partition       ``RM_IHPSG13_1P_256x16_c2_bm_bist``
Code table, 256x32   1, in the spine            ``RM_IHPSG13_1P_256x32_c2_bm_bist``
Echo FIFO, 256x32    1, in the spine            ``RM_IHPSG13_2P_256x32_c2_bm_bist``
Clock gate           1 in the top, and one per  ``sg13g2_slgcp_1``
                     enable group in each
                     partition
===================  =========================  ===================================

The IHP Liberty marks ``sg13g2_slgcp_1`` as ``dont_use``, so a tool that you
run on the netlist must keep those instances.

What was checked
----------------

The whole sign-off run passed at both levels, 30 checks for the partition and
31 for the top (release 1.5's ``make signoff``, runs/release_1_5.rst).

=========  ===================================  =================================
Group      Checks                               Result at the top
=========  ===================================  =================================
Function   lock, design, bench, coverage,       lines 99.1%, branches 97.5%,
           mutants, gatesim                     mutants 86.7%
Netlist    size, equiv, rtl, structure,         131,429 cells in both levels
           crossings
Layout     placement, macros, grid, routing,    0 DRC markers, LVS match,
           antenna, drc, lvs                    0 antenna nets
Power      power, ir                            140.3 mW, drop 0.122%
Timing     corners, parasitics, slack, clocks,  setup +0.392 ns, hold +0.087 ns,
           electrical, sdc, constrained,        port skew 0.117 ns, no pin over
           exceptions                           the 1.0 ns transition limit
Targets    levels, goals                        passed
=========  ===================================  =================================

The project's own scripts cover what sign-off does not measure. All of them
ran in the same ``make signoff``.

==============================  =================================
Check                           Result
==============================  =================================
Flat timing across the levels   setup +0.380 ns at slow, hold
                                +0.060 ns at fast, every mode met
Partitions' clocks against the  -0.035 to +0.054 ns at slow,
spine's, flat                   +0.028 to +0.067 ns at fast
Static drop of both levels      VDD 0.148%, VSS 0.145% of 3%
Scan flush                      20 of 20 chains
Reset from an unknown state     every control output known after
                                reset
sky130 echo output against IHP  13 of 13 runs bit-identical
Hand-off views timed            within 0.98 ps of sign-off, within
                                the tolerance
Hand-off transition limit       every model pin and SDC within
                                1.0 ns
Block LEF against the GDS       outline and 436 pins equal
Block Liberty models            all 5,964 port checks within
                                their tolerance, the worst
                                3.4 ps against 4.3 ps
Flow's routed timing            within 0.1 ps of sign-off at both
                                levels
==============================  =================================

The block's Liberty models hold each port net as one lumped capacitance at
its pin. Every port's buffer stands within 53 um of its pin. Each output's
delay tables hold sign-off's own arrivals at their index points, and between
them the models give every port within 3.4 ps of sign-off. The largest
difference is an output's setup at the slow corner (``scan_out[4]``),
within its tolerance of 4.3 ps.
Where you need sign-off's own figures at a port, time the block from its
netlist and SPEF with the partition's views (runs/handoff.rst).

These figures are estimates:

- Power, taken at the typical corner from activity without cell delays, so
  that glitch power is left out. Each partition counts with the 33.2 mW of
  its sign-off run.
- The top's sign-off slack, which rests on the partition's Liberty abstract.
  Flat timing confirms it, with boundary pins 25 to 90 ps apart between the
  two models.
- The fast corner's SRAM timing, from the kit's views at -55 C, which stand in
  for -40 C.
- The design current, three times the testbench's workload, and the drop of the
  present straps, which is calculated.
- Every sky130 timing figure, from the SRAMs' typical-only views.

These were not checked:

- Density rules, TopMetal density among them, which the sign-off DRC does not
  run by default, and metal fill, which the block does not contain. Your fill
  will change the parasitics.
- The chip's grid, pads, ESD protection and seal ring, and the antenna rules
  of the chip's own wires to the block's pins.
- Crosstalk delay and noise, and electromigration.
- Scan capture, a change of ``scan_en``, and test patterns.
- Glitches on clocks and resets at the top, because the top's equivalence
  proof runs with its control rule off. The partition's proof with the rule
  passes with ``test_mode`` held at 0.
- The partition's hand-off views, which no target times, and the slack of the
  sky130 SDCs.

Checking the views
------------------

``make handoff-check`` times the top from the hand-off views alone, in each
mode at the slow and fast corners, and compares the worst setup and hold with
the top's sign-off run. It reads the top's netlist, SPEF and SDC and the
partition's LEF and Liberty, with the cell and SRAM views that sign-off
reads, and it times with on-chip variation and the SDC's derates. It fails
when the manifest names no sign-off run of the same layout, when a loaded net
has no parasitics, or when a figure differs by more than the tolerance. It
runs in sign-off's timer, because the layout tool's timer read port paths up
to 166 ps apart on the same views.

With the same netlist, SPEF, Liberty and timer, only two things can differ.
Figures are rounded to 1e-6 ns on both sides, for which the check allows
1 ps. The reference register of a port budget can also differ where two
registers lie within a fraction of a picosecond of the mean arrival, which
moves a port path by the difference in their clock arrival. The check
measures that difference at each corner, early and late, for each clock, and
adds the largest to the 1 ps.

======  ======  ================  ================  ===============  =========
Mode    Corner  Worst setup (ns)  Setup difference  Hold difference  Tolerance
======  ======  ================  ================  ===============  =========
func    slow    +0.392085         0                 0                2.104 ps
func    fast    +1.851782         +0.304 ps         0                1.982 ps
shift   slow    +14.035646        +0.919 ps         0                2.104 ps
shift   fast    +16.920453        +0.981 ps         0                1.982 ps
======  ======  ================  ================  ===============  =========

These are the figures of release 1.5's layout, and bist gave the same
figures as func. The hand-off SDC counts the port budgets from other
registers than sign-off (for ``sample_clk`` at the slow corner,
``u_echo_merger.g_channel[2].entries[23]`` against
``u_echo_merger.g_channel[2].entries[47]``), whose clocks arrive within
0.8 ps of each other at the slow corner and within 1.0 ps at the fast. The
tolerance takes that in.
``make handoff-check-cases`` times func at the slow corner with an SDC
stripped of its derates, and the check failed on it as it must, with setup
0.346 ns and hold 0.117 ns away from sign-off.

The same target checks the block's own views. The LEF's outline and each
pin's name, layer and shapes must equal the GDS's. Each Liberty model, placed
alone in a wrapper with the hand-off SDC's port budgets and derates, must
give each port's slack within a tolerance of measured terms of sign-off's
run: rounding, the reference register, the arrival at the model's clock and
data pins against the routed nets, the two timers and the table
interpolation (runs/handoff.rst). The scan chain table must trace every chain
port to port. ``make handoff-limits`` reads every model and SDC for the
1.0 ns transition limit. The check cases move a pin in the LEF, slow down an
arc of a model, cut a chain and raise one model pin's limit to 2.5 ns, and
each comparison failed on its case as it must.
