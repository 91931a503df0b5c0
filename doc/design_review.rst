Design review
=============

The plan was reviewed by reading it against the requirements before any
design work, in three parts: ordinary operation, limits and mode changes, and
the budgets. A second reading of the plan added four cases (R2-1 to R2-4).
R4-1 changed the plan's routing layers after the top's first sign-off run
found it, and R4-2 to R4-6 came from a review of the closed layout of both
levels against the specification's targets. R4-7 to R4-11 came from the review
of the result beats (R4-2), made on the specification and the change alone
before the change landed, and R5-1 to R5-5 from the same kind of review of the
restart ECO of release 1.1. R6-1 and R6-2 came from a reading of release 1.2 as
a hand-off, and R7-1 and R7-2 from the same reading of release 1.3. R7-3 to
R7-9 came from a review of the plan for release 1.4's pins and transition
limit, made on the requirements, the specification's floorplan and port
sections, the plan and its first trial layout, before the layout of the
release. R8-1 to R8-4 came from a review of release 1.5's power plan, made on
the requirements, the specification and the plan alone, before the changes
landed. R8-5 to R8-10 were found by the bench, the layout and sign-off while
the plan was carried out. R9-1 and R9-2 came from a reading of release 1.5's
test logic against the specification's sections BIST mode and Test, and R9-3
from the hand-off check of its layout.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``). The status column says whether that test or
run has passed on the design as it stands, in the bench runs made on the RTL
of the commit that last changed this table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 15 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - The peak list is cleared at a pass start while the next pass's
       residual stage still subtracts it, and the merger still needs it when
       the next shot's pass 1 starts
     - High
     - The residual stage keeps its own copy of the previous pass's echoes,
       and each channel sends its list after the last pass as beats into the
       merger's own buffer (R4-2)
     - ``test=edges`` (pass-1 echoes subtracted through pass 2, pass 3 run),
       ``test=workload``
     - passed
   * - DR-02
     - Echoes at lags 1,000 and 1,005 fall in one lane group, so whether both
       are kept depends on the group boundaries and on K
     - High
     - Echo rule over 7 lags either side, lower lag wins a tie, so echoes are
       at least 8 lags apart and a group holds at most one
     - ``test=edges`` (pairs 5, 7, 8 and 9 lags apart at every alignment),
       unit bench of the correlator and peak unit
     - passed
   * - DR-03
     - The detector releases mask bits after the window ends into a bank
       whose single port the pass is using
     - Medium
     - A pulse is closed at the window's last sample, the hold is 32 cycles,
       and pass 1's free write slots take the last mask words
     - ``test=edges`` (pulses ending 0, 1 and 32 samples after the window,
       one across its end)
     - passed
   * - DR-04
     - K = 5, 6 or 7 breaks the 8-sample read schedule and the mask word
       alignment
     - Medium
     - K is 4 or 8, checked at elaboration
     - Elaboration with K = 6 fails; every bench run at K = 8 and at K = 4
       (``LANES=4 tb/run_bench.sh``); trial synthesis at K = 4
     - passed: K = 6 stops elaboration, all ten runs pass at K = 4 (37.74 kHz,
       pass 1,036 cycles)
   * - DR-05
     - The latency budget counted 20 sample cycles for 16 beats and left out
       the front-end registers
     - Medium
     - Budget restated at about 1,690 cycles
     - ``FIGURE echo_latency_cycles`` in ``test=workload``
     - passed (1,631 cycles)
   * - DR-06
     - The shot number on the records came from the sequencer, which has
       moved on to the next shot when the list leaves
     - Medium
     - The shot number is held with its bank
     - Shot numbers of every record checked in ``test=workload``
     - passed
   * - DR-07
     - A reset of one domain alone moves one FIFO pointer several Gray bits
       at once, repeats or corrupts a configuration write, and leaves
       ``cfg_ready`` high into a reset
     - High
     - Each reset is synchronized into both domains and clears both sides of
       the FIFO and of the handshake; ``cfg_ready`` is a link-domain flop
     - ``test=resets`` and ``test=reset_sweep``
     - passed
   * - DR-08
     - ``echo_ready`` low for eight shots fills the FIFO, and a waiting merger
       would let a bank with an unprocessed shot be overwritten
     - Medium
     - The merger takes the result beats into its own buffer and writes a shot
       only when 32 words are free, else drops and counts it
     - ``test=backpressure``
     - passed
   * - DR-09
     - Raising ``bist_mode`` mid-window meets a ``BIST_EN`` change with an
       access, and after BIST the FIFO holds march patterns
     - Medium
     - Functional logic of both domains held in reset while ``bist_mode`` is
       high, ``BIST_EN`` moved two cycles inside that reset, FIFO port B
       compared on ``sample_clk``
     - ``test=bist``; ``bist`` mode timing in sign-off
     - passed
   * - DR-10
     - Evaluating all 4,096 lags needs 8 more cycles after the last read, and
       lags with one or no clean chip outrank real echoes
     - Medium
     - Only lags 0 to 4,032 are evaluated, and a lag needs ``MIN_CHIPS``
       clean chips to score
     - ``test=edges`` (echo in the last 63 lags, every chip erased);
       ``FIGURE pass_gap_cycles``
     - passed
   * - DR-11
     - With scan flops and the tree, the partition reaches 68 to 70% instead
       of 62%
     - High
     - Outlines set from the trial synthesis with scan: cell area plus 20%,
       plus SRAMs, over 0.62
     - Trial synthesis record; placed utilization by the floorplan check
     - passed: 62.0% routed, by the project's own script
   * - DR-12
     - The spine at 248 um cannot hold the top's registers at 62%
     - High
     - Chain counts follow the register counts, and the spine is sized from
       the trial synthesis
     - The same, for the top
     - passed: the registers fit; the spine is set by routing at 237 um, so
       the top stands at 37.8% of its core less the partitions, which stays
       open against 62%
   * - DR-13
     - With no full-adder cell, K = 8 may synthesize far above 28,000 cells
     - High
     - Shared chip sums and carry-save trees; K chosen at the first
       synthesis
     - Trial synthesis at K = 8 and K = 4, cells per unit
     - done: K = 8 at 34,262 cells, K = 4 at 22,551; K = 8 kept for the goals
   * - DR-14
     - 284 port registers and their buffers do not fit within 100 um of the
       west pins
     - Medium
     - Port registers within 300 um of their pins
     - Placed front-end paths at the slow corner; port skew in sign-off
     - registers held within 300 um by a placement guide, paths met at the
       slow corner; the top's sign-off clocks check, port skew included,
       passed
   * - DR-15
     - A spine SRAM against a partition's pin edge blocks Metal2 and Metal4
       to those pins in all four copies
     - Medium
     - Partition pins grouped at x = 260 to 760 um, spine SRAMs against
       stretches without pins
     - Floorplan check: no partition pin behind a spine macro; global route
       without overflow at the pin group
     - passed: the check finds both spine SRAMs clear of partition pins, and
       global routing has no overflow
   * - R2-1
     - Read literally, later passes correlate the subtracted samples, so an
       echo found in pass 1 vanishes from the list that is sent
     - High
     - The specification states that the correlator always receives the
       original samples with the updated mask, and that the residual serves
       only the threshold test
     - ``test=edges`` and ``test=workload`` (pass-1 echoes reported after
       passes 2 and 3)
     - passed
   * - R2-2
     - A link reset during a shot's FIFO writes leaves an odd number of words
       behind, and every later beat joins halves of two records
     - High
     - A FIFO reset makes the merger abandon and count its shot and clears
       the link output's word pairing
     - ``test=resets`` (link reset mid-burst, sample reset with one word held)
     - passed
   * - R2-3
     - A sample reset that clears ``cfg_ready`` asynchronously just before a
       link edge makes the sender and the decoder disagree on a transfer
     - High
     - ``cfg_ready`` is a link-domain flop, lowered synchronously when the
       sample reset is seen in the link domain; each reset is synchronized
       into the other domain
     - ``test=resets`` (sample reset with a word waiting),
       ``test=reset_sweep``
     - passed
   * - R2-4
     - A configuration write to the single-port code table meets the
       sequencer's read, so either the shot's code or the write is lost
     - Medium
     - The shot read has priority, the write is held one cycle with its
       handshake, and a read of the same entry returns the old code
     - ``test=config`` (write colliding with the read of the same and of
       another entry)
     - passed
   * - R3-1
     - ``CTRL.RUN`` set again just after the boundary at which it was seen
       clear restarts at shot 0 in bank 0, and the restart's first shot start
       writes bank 0's code and shot number while an even last shot's third
       pass still reads them
     - Medium
     - Release 1.0 required ``CTRL.RUN`` to stay clear for two shot periods.
       Release 1.1 takes the bank from a toggle of its own, so consecutive
       shots always use different banks, and the rule is removed (restart ECO)
     - ``test=restart`` (restarts swept across the hazard's window after even
       and odd last shots with three passes, at K = 8 and K = 4);
       ``test=config``
     - passed on release 1.1; ``test=restart`` fails on release 1.0
   * - R4-1
     - The plan lets the top route signals on TopMetal2, but its supply
       straps fill that layer with 20 um lines 10 um apart, and a wire beside
       such a line needs 5 um of space over a 50 um run (TM2.bR), which the
       router's rules leave out
     - Medium
     - The top's signals stop at TopMetal1, and TopMetal2 carries only the
       supply straps
     - Sign-off DRC at the top; the floorplan check holds the top's signal
       layers
     - passed; superseded by R4-4, whose straps are narrow enough for
       signals beside them
   * - R4-2
     - The spine's height had been tried at one parameter only, five heights
       of one floorplan, while about 550 wires crossed each cut through its
       middle. The largest group was the result registers, 147 wires from
       each partition held for a whole shot
     - Medium
     - The flow counts the wires across each cut by bus. Three attempts
       followed: TopMetal2 for the top's signals with grids from the budget,
       the partition narrowed to the spine with the code table placed from
       the count, and the result sent as beats over a 31-wire port
     - ``runs/spine_attempts.rst``; ``4_place.cuts.txt`` of every top run
     - done; the spine went from 237.42 to 203.40 um
   * - R4-3
     - No document derived the bound that the geometry puts on the top's
       utilization. At 1.6:1 the spine cannot fall below the echo FIFO with
       its keep-outs, 165 um, where the top reaches about 52%, and 62% would
       need about 136 um
     - Medium
     - The specification derives the spine from the partition's width and
       area and gives the best reachable figure. The target stays listed
     - Floorplan section of the specification; the top's sign-off
       utilization
     - open, 43.1% against 62%
   * - R4-4
     - The grids were built far beyond their budget (0.018% drop in the
       partition and 0.054% at the top against 1.5% each), and TopMetal2,
       the top's own routing layer, was two thirds supply
     - Medium
     - Each grid is sized from three times its level's workload current and
       its share of the drop: TopMetal2 straps of 4.8 um at 48 um, below the
       width that needs wide spacing, partition TopMetal1 pairs at 50.4 um
     - Power section of the specification; sign-off ``ir`` and ``drc`` at
       both levels, ``make ir-levels``
     - passed: partition 0.038%, top 0.206% and 0.233%, both levels 0.244% and
       0.270%
   * - R4-5
     - The top's tree clocked the partitions' registers about 0.22 ns before
       the spine's at the slow corner, and flat hold stood at +0.058 ns
     - Medium
     - The routed top is timed flat on sign-off's extraction, with each
       partition copy as the partition's routed netlist, and its ECO delays
       the clock pin of an early partition by the buffer count that suits
       both corners. Estimates before routing put the same partitions 0.2 ns
       late and 0.15 ns early
     - ``make pnr-clock-balance`` (limit 0.1 ns at slow and fast); the clock
       balance of ``make flat-timing``, which fails above 0.1 ns or 20 ps off
       the stage's figure, and failed at 0.170 ns on release 1.1
     - passed in release 1.2: -0.039 to -0.026 ns at slow, +0.005 to +0.044 ns
       at fast, flat and in the flow alike (runs/correlation_1_2.rst)
   * - R4-6
     - Equivalence ran with the control rule off at both levels, for a
       reason that was wrong: the kit has a set flop, the scan flop
       ``sg13g2_sdfbbp_1``
     - Low
     - A second proof runs the rule with ``test_mode`` held at 0. It passes
       at the partition. At the top the checker counts the scan inputs that
       read 29 synchronizer first stages as readers that the RTL lacks,
       although ``scan_en`` is held at 0. The top's proof therefore runs on
       a copy with the scan data of every scan flop tied to 0, once each
       flop's scan enable is shown to follow ``scan_en``
     - ``make equivalence``
     - partition passed; top passed on the tied copy, open on the netlist
       as it is (checker limit, listed)
   * - R4-7
     - The latency table counted 7 cycles from the list's last insertion to
       the merger's decision, but the first FIFO write comes 10 cycles after
       it, as the interface's own rule gives
     - Low
     - The table counts 10 cycles to the first write, about 1,693 in all
     - Bench figure ``echo_latency_cycles``; merger unit bench
     - passed (1,631 cycles)
   * - R4-8
     - ``result_valid`` drives the enable of the merger's clock gate
       directly, so that boundary path ends on a clock-gating check and not
       on a register like the other partition ports
     - Low
     - Kept, and named in the interface as the one exception
     - Sign-off ``slack`` at the top, which times gating checks; flat timing
     - passed (top setup +0.865 ns)
   * - R4-9
     - A newer shot's beats in the 36 cycles between the beat that completes
       an older shot and its 32nd FIFO write give corrupt records of the older
       shot, or leave it out, depending on the data; the interface gave no
       outcome for that case
     - Low
     - The interface states the span and its outcome. The pass budgets keep
       one shot's results at least 784 cycles apart, so it cannot happen
     - Merger unit bench, next result at the rule's limit
     - passed; the corrupt case itself is not tested
   * - R4-10
     - The review table and the records still described the result register
       and the merger's copy, and gave the old latency
     - Low
     - DR-01, DR-05 and DR-08 and the README follow the beats. Records of
       earlier runs keep the figures of their own run
     - This table
     - done
   * - R4-11
     - No test reset the merger after a result's fifth beat and before it
       was counted, and the top bench puts no reset inside the beats
     - Low
     - The merger unit bench resets after every beat and in the two cycles
       after the last. Release 1.1 adds a top-level run that asserts each
       reset alone inside a partition's result beats
     - Merger unit bench, resets in mid-transfer; ``test=beat_resets``,
       which the bench runs within ``test=reset_outcomes``
     - passed
   * - R5-1
     - After the toggle, the first shot after a reset goes to bank 1, and a
       restart after shot 1 takes bank 1, but the specification still said
       that shot s is written into bank s mod 2, and the interface and the
       integration guide still gave the two-period rule
     - Medium
     - The specification, the interface and the integration guide describe
       the toggle, the first bank after a reset and the removed rule, and
       say how release 1.0 behaved
     - This table; ``test=restart``
     - done
   * - R5-2
     - RUN cleared 10 cycles before a boundary and set 10 cycles after it
       restarts at shot 0 one period and 10 cycles after the last start,
       although the specification said that clearing and setting the bit
       within one shot period has no effect
     - Medium
     - The specification and the interface state the rule by boundary: a
       boundary that sees the bit clear stops the shots and the next set
       starts shot 0, at least one period and one cycle after the last start;
       a bit cleared and set between two boundaries is never seen. The
       colliding-requests table gives a write within 40 cycles of a boundary
       either outcome
     - ``test=restart`` (a set before the boundary, and sets from the
       earliest moment after it)
     - passed
   * - R5-3
     - The bench's model of ``CTRL.RUN`` numbered every set after a clear
       from shot 0, and the release 1.0 test restarted only at two periods,
       where the old RTL passed, so no test separated the fix from the hazard
     - Medium
     - The bench restarts the numbering only when a boundary has seen the
       bit clear, and ``test=restart`` sweeps the restart through the
       window where release 1.0 failed
     - ``test=restart`` on release 1.0 (fails) and on release 1.1 (passes)
     - passed
   * - R5-4
     - The change needs its own sign-off configuration, a copy of the
       sources to patch, and the sky130 comparison again, because both kits'
       netlists come from the changed RTL
     - Low
     - ``make eco`` patches a copy in the build folder, and release 1.1 is
       signed off with the ECO's configurations. The project's own checks,
       the sky130 comparison among them, run on the copy
     - ``make signoff`` (runs/release_1_1.rst)
     - passed in release 1.1 (runs/release_1_1.rst). Release 1.2 folds the
       patches into the sources, and its ``make signoff`` runs the same
       checks on them (runs/release_1_2.rst)
   * - R5-5
     - The interface gave no outcome for a sample reset or ``bist_mode``
       during a shot's window or passes, or for either reset while the FIFO
       holds records. Such a shot gives no record and no count, and records
       in the FIFO are lost without a count
     - Low
     - The colliding-requests table states both outcomes
     - ``test=reset_losses``, which the bench runs within
       ``test=reset_outcomes``
     - passed at K = 8 and K = 4
   * - R6-1
     - The flow and sign-off read the flow platform's copies of the IHP
       views, not the installed kit's: cell Liberty 0.1.3 where the kit has
       0.1.4, and a technology LEF with another TopMetal1 pitch and other
       TopVia rules. Timed on 0.1.4, release 1.2's partition misses setup by
       13 ps from the correlator into the peak unit's ``candidate_clear``, and
       the top carries the miss at each partition's clock pin
     - High
     - Every view is read from the installed kit in every step, and both
       sign-off configurations name the kit's views (specification, Kit
       views). Both levels are laid out again on them
     - ``tools/kit_liberty_1_2.sh`` (release 1.2 on 0.1.4 fails), ``make
       signoff`` of release 1.3 (runs/release_1_3.rst)
     - passed in release 1.3
   * - R6-2
     - The top's BIST compare ran from the code table at the west end of the
       spine to the FIFO's capture registers at the east end and back, over
       three long nets, and met setup only after the routed top's ECO stage
       resized cells on it
     - Low
     - A placement guide holds the compare registers under the code table,
       and the capture registers take the distance from the FIFO, whose path
       is bounded at one sample period
     - The routed top's setup before its ECO stage (runs/release_1_3.rst)
     - passed in release 1.3
   * - R7-1
     - The top's Liberty models missed their own check at 556 of 5,964 port
       checks, the worst 14.4 ps against 7.3 ps at ``scan_out[16]``. The
       pins stood in a band up to 200 um beyond the spine, beside the
       partition rows, where the top has no rows, so each port buffer stood
       a median 350 um from its pin (329 of 434 ports over 100 um), and a
       model holds each port net as one lumped capacitance
     - High
     - The pins stand within the spine less the keep-outs, on Metal3 and
       Metal5, with every port's first or last cell within 100 um and each
       clock entering through a buffer beside its pin (specification,
       section Pins)
     - The floorplan check's ``pin_spine`` and ``port_cells`` on the placed
       and routed top, with a case of one pin moved out; ``make
       handoff-check``; ``make net-report``
     - passed in release 1.4: both items pass on the placed and routed top,
       and the models pass at all 5,964 port checks (runs/release_1_4.rst)
   * - R7-2
     - No SDC set a maximum transition, so repair and sign-off used the cell
       library's 2.507 ns, the last point of its tables. At the slow corner
       91 partition nets and 257 top nets lay over 1.0 ns, the worst at
       1.88 ns, and each of the FIFO's 32 read-data nets ran 1.6 mm from one
       ``sg13g2_buf_2`` at 1.5 ns
     - Medium
     - Every mode's SDC at both levels sets 1.0 ns, sign-off's electrical
       check holds it, the flow repairs to 0.8 ns, and the hand-off SDCs
       and models carry it (specification, section Transition limit)
     - Sign-off ``electrical`` at every corner; ``make net-report``; ``make
       handoff-limits``, which fails on release 1.3's views and on a model
       with one pin raised to 2.5 ns
     - passed in release 1.4: no pin over 1.0 ns at any corner at either
       level, and the hand-off views within the limit
   * - R7-3
     - The front-end guide keeps every cell outside its group out of the
       west end, so in the trial layout every west port buffer, and the
       sample clock's new buffer, stood at x = 325 um or more, 300 um from
       its pin
     - High
     - The west port buffers and the sample clock's buffer join the guide's
       group as they are made
     - ``port_cells`` on the placed and routed top
     - passed in release 1.4: every port cell within 51.9 um of its pin
   * - R7-4
     - Holding a port buffer from repair keeps neither its place nor its
       net. In the trial, 53 inputs kept a repeater that timing-driven
       placement had left up to 884 um from the pin, and legalization after
       the tree moved 292 port buffers by up to 126 um. A check of the
       placed layout alone would pass such a final layout
     - High
     - A buffer is added at each pin whose net was rebuffered away from it,
       the net from the pin to its buffer is held from repair, the port
       buffers are fixed once sized, and the floorplan check runs on the
       routed top too
     - ``port_cells`` on the placed and routed top (``make pnr``)
     - passed in release 1.4, on the placed and routed top
   * - R7-5
     - The 20% repair margin was not derived. Global route read no net over
       0.8 ns, yet the routed trial top had five pins over 1.0 ns, up to
       1.16 ns, two of them on hold buffers that repair added after the
       transition repair. The partition has no routed repair stage
     - Medium
     - The top repairs transitions again after its hold repair and on the
       routed extraction in its ECO stage, long wires get a repeater every
       400 um, and each level's last stage fails on any pin over a limit
     - The stage gate's ``electrical`` item; sign-off ``electrical``
     - passed in release 1.4: the routed levels' worst transition is 0.894 ns
       at the slow corner. The 20% margin itself was not derived from a
       measured ratio of routed to estimated transitions
   * - R7-6
     - Transition repair slows the FIFO's read path. In the trial the
       repeaters on the 1.6 mm nets took it from +0.469 ns to +0.19 ns
     - Medium
     - The nets are buffered along their length, within the limit. Holding the
       capture registers along the FIFO's pin edge, so that the long wire
       carries the registered capture, was tried and missed by 1.15 ns at
       global route, because the RTL forms one mismatch from both SRAMs'
       compares and the compare logic spread between both ends
     - Sign-off ``slack``; the ten worst paths in runs/release_1_4.rst
     - passed in release 1.4 at +0.235 ns, 0.234 ns less than release 1.3's
   * - R7-7
     - A library default of 1.0 ns would change no pin of the models, since
       every pin carries its own limit, and release 1.3's output pins
       allowed 2.507 ns and 0.300 pF
     - Medium
     - The models are written in a session with the SDC's limit, so the
       writer gives every pin of both levels' models 1.0 ns or less. Each
       output keeps its driving cell's load limit, and the transition limit
       at the pin bounds the load
     - ``make handoff-limits`` on every model and hand-off SDC
     - passed in release 1.4 (10 models, 3,623 pins, 24 SDCs), and failed on
       release 1.3's views and on the raised pin
   * - R7-8
     - No port budget was broken, but three were tight in release 1.3:
       ``scan_out[11]`` at +0.562 ns, ``scan_in[9]`` at +0.695 ns and
       ``echo_ready`` at +0.864 ns, the first two on long repeater chains
       across the die
     - Low
     - The record lists the scan ports' slack, and the routed top's ECO
       stage delays early partition clocks ahead of its timing repair, so
       that the repair sees the partitions' later launch
     - Sign-off ``slack``; runs/release_1_4.rst
     - passed in release 1.4: ``scan_in[9]`` +0.401 ns, ``scan_out[11]``
       +0.772 ns, ``echo_ready`` +0.963 ns
   * - R7-9
     - One layer gives 233 slots at two tracks apart, not 232. The supply's
       via stacks at the TopMetal1 columns next to each edge cover 156 of
       the 465 Metal5 tracks in the band, and the pin placer had moved the
       clock pins off the spine's middle
     - Low
     - The specification gives 233 and the covered tracks. The clock pins
       are fixed at the spine's middle
     - The router's violations at the top; the pin map in the integration
       guide
     - passed in release 1.4: no router violation at the top, the clock pins
       at y = 1,028.16 um
   * - R8-1
     - The plan's partition total of 3.95 mW rested on two overstated
       items: the peak unit's verdict registers are still clocked in the
       67% of cycles in which the group steps (0.07 mW saved, not 0.2), and
       the partition's 64 input buffers draw 0.115 mW in all (0.09 mW saved,
       not 0.2). Corrected, the plan reached 33.64 mW against 33.6 mW
     - Medium
     - The SRAM collar's BIST bus and compare registers are gated, the
       bank and configuration registers are removed (R8-4), and the
       residual stage writes back only changed mask words and holds its
       echo terms off in pass 1
     - Sign-off ``power`` of the partition, ``make power-breakdown``
     - see runs/release_1_5.rst
   * - R8-2
     - The held configuration word was to be gated by ``cfg_ready``, which
       is high in 96.7% of the workload, so it saved 3% of the planned
       0.5 mW
     - Low
     - The held word loads only on ``issue``, the one cycle whose value the
       sample side reads; the top registers' write word loads on ``fresh``
     - ``test=config``, ``test=resets``; sign-off ``power`` of the top
     - passed in the bench runs of this release
   * - R8-3
     - The plan named no enable for the code table's read register. Gated
       by the sequencer's own read strobe it samples the macro's output
       before the read, so every shot takes the previous shot's code; the
       FIFO word gated by the read strobe takes the word before
     - Medium
     - The code table registers its data one cycle after a functional or
       BIST read, the FIFO word loads on ``read_stage``, the merger's push
       word on ``writing``
     - ``test=workload``, ``test=bist``
     - passed in the bench runs of this release
   * - R8-4
     - Gating the bank and configuration registers by ``shot_start`` and
       ``cfg_write`` puts partition input ports straight onto clock-gate
       enables, which the builder clocks about 0.8 ns early, against the
       interface's rule of a register at each input
     - Medium
     - The 62 registers are removed: the banks take ``shot_code`` and
       ``shot_number``, and the configuration registers ``cfg_address`` and
       ``cfg_data``, from the ports in the cycle after the strobe, which the
       top holds from one strobe to the next. The assertions ``hold_shot``
       and ``hold_bus`` check the hold
     - The 12 bench runs; ``make assertion-cases``
     - passed; both assertions fail on a top that changes the bus a cycle
       after the strobe
   * - R8-5
     - The new gates stopped the clock of registers with an asynchronous
       reset during reset. In the bench the reset is low from the first
       instant, so it never falls, and those registers kept a random value:
       the configuration registers came up 0 and 9 of the 12 bench runs
       failed
     - High
     - Every gate in front of registers with a reset is also enabled while
       that reset is low
     - The 12 bench runs, gate-level runs of sign-off
     - passed
   * - R8-6
     - With the deeper gated trees, the registers that drive gate enables
       were clocked up to 0.45 ns after the others. The partition's timing
       view gives that latest insertion, the top tapped each partition
       0.45 to 0.50 ns early, and four clock buffers, the ECO's former
       limit, left a partition 0.110 ns off the spine
     - Medium
     - Read flops more than 100 um from their data pin, and only those, are
       moved under it, which kept the enable registers in the tree. The
       clock ECO may use up to eight buffers
     - ``make pnr`` clock balance, flat timing
     - passed: two buffers a partition, see runs/release_1_5.rst
   * - R8-7
     - A 512x64 read pin drove 0.07 pF against 0.06 pF after a detour of its
       net to a read flop 210 um away, and a bank's clock pin had a 0.67 ns
       transition against 0.595 ns after the tree grew a level
     - Medium
     - Far read flops stand under their pins, repair keeps a 20% load
       margin, and the partition now has the routed ECO stage, which gives
       such an SRAM a clock buffer of its own
     - Sign-off ``electrical``
     - passed
   * - R8-8
     - In flow mode ``scan_en`` left the top 0.55 ns short of the crossing
       bound to its link-domain scan flops and the partition 0.11 ns short
       at its gates' test enables, once the gated trees were 0.5 ns deeper
     - Low
     - ``scan_en`` arrives at 35% of the period at the top and 60% at the
       partition in flow mode. Sign-off holds it constant in every mode but
       shift, which runs at 40 ns
     - ``make pnr`` gate; sign-off ``slack`` in shift mode
     - passed
   * - R8-9
     - The gate-level runs of the top, which simulate the partition's RTL,
       failed ``hold_window`` from a random start: with ``rst_n`` low from
       the first instant the retimed reset stays high until the first edge
     - Low
     - The input register's two assertions wait for ``rst_n`` too. The
       assertions on the retimed reset elsewhere (``hold_bus``,
       ``tail_invalid``) passed from all four starts but have the same
       exposure
     - Sign-off ``gatesim`` of the top
     - see runs/release_1_5.rst
   * - R8-10
     - Mutant 94 inverts ``mask_valid`` in the window writer's gate enable
       and survives every bench run. The writer is then stopped in a cycle
       that brings a mask bit with no sample word and no word pending, which
       happens only after the window's last sample, and no run was seen to
       depend on a mask bit taken there
     - Low
     - None in this release, because the testbench is frozen. A run with a
       foreign pulse in the window's last 32 cycles and a pass 2 that
       depends on it would catch it
     - Sign-off ``mutants`` (survivor list)
     - open: listed miss
   * - R9-1
     - The memory BIST ran four elements and six operations a word,
       up(w0), up(r0, w1), down(r1, w0), down(r0), which is March X, under
       the name March C-. It misses the idempotent and state coupling faults
       that March C- detects. ``bist_done`` rose 9,235 cycles after the start
     - High
     - The controller runs the six elements of March C-, up(w0), up(r0, w1),
       up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with each background
       over the 512-word and then the 256-word SRAMs
     - ``test=bist``, which fails when the test ends in fewer than 15,360
       cycles, at K = 8 and K = 4
     - passed: 15,379 cycles at both K
   * - R9-2
     - The scan stitcher and the floorplan and scan check found a
       synchronizer's first stage by the name pattern ``*sync*first*``, which
       no flop's name matches, so neither held a chain's end to the rule
     - Medium
     - The first stages are the ``first`` flops of every ``ibe_sync`` and
       ``ibe_reset_sync`` instance, listed from each level's RTL hierarchy.
       The stitcher moves such a flop from a chain's end, and the check fails
       a chain that ends on one
     - ``make pnr-check`` (29 first stages of 12 synchronizers at the top,
       none at the partition); ``make pnr-check-cases``, where chain 19 ending
       on ``u_reset_control.u_hold_link.first`` fails
     - passed
   * - R9-3
     - The block's Liberty models, as the model writer gave them, stood up to
       10.4 ps pessimistic at the setup of 13 ``sample_clk`` outputs that end
       long repeater chains, over the check's tolerance of about 4 ps at 39 of
       5,964 port checks. The writer's late output arcs exceed sign-off's
       timer by 3 to 10 ps, and OpenROAD's writer was 26 to 27 ps optimistic
     - Medium
     - Every output's delay tables are filled from sign-off's timer at their
       own index points, on the hand-off netlist, SPEF and SDC
     - ``make handoff-top-check``, ``make handoff-top-check-cases``
     - passed: all 5,964 port checks, the worst +3.4 ps against 4.3 ps
