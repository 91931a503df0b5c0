Spine height
============

.. image:: spine_attempts_congestion.png
   :width: 600

The top's utilization had stood at 37.8% against the specification's 62%,
with a spine of 237.42 um between the two rows of partitions. Five earlier
spine heights had varied the same floorplan (``runs/pnr_size.rst``,
``runs/pnr_die_7mm2.rst``). Three different changes were then tried, each
judged at global routing and each at several spine heights. The picture above
shows where global routing overflowed at a spine of 183.62 um in the third
attempt: at the front-end port registers on the west edge and beside the code
table (``flow/congestion_map.py``, darker for a larger overflow).

Counting the wires
------------------

``flow/cut_count.tcl`` names each net of the placed top by what it carries,
through buffers and gates: the partition pin, SRAM pin or port at its end,
else the unit whose register feeds it. It then counts the nets whose pins lie
on both sides of each vertical cut through the spine. On the layout of the
first sign-off run (commit 56e3137) the counts were these.

=============  =====  ==========================================================
Cut x (um)     Nets   Largest groups
=============  =====  ==========================================================
300            843    the four sample buses in and out of the port registers
850            460    merger 133, east partitions' samples 129, code 32, others
1,250          467    merger 136, samples 127, code 33, configuration 18
1,850          537    merger 145, samples 127, configuration decoder 45
2,450          163    configuration port 32, FIFO data 32, scan 20
=============  =====  ==========================================================

The merger's buffer registers stood beside each partition's pins, so the
result lists crossed the spine's middle as about 140 buffered wires with some
60 of the partitions' own result wires, about 200 in all. The east
partitions' 128 sample wires cross every cut from the front end to their
pins.

Attempt 1, grids from the budget and TopMetal2 for signals
-----------------------------------------------------------

The top's TopMetal2 straps went from 20 um at a 60 um pitch to 4.8 um at a
48 um pitch, sized from the top's current (specification, Power), and the
top's signals were allowed onto TopMetal2 between them. That adds about 40
horizontal tracks to the spine. The partition's width was made a result of
the spine instead of the die area, so that the spine could be chosen.

=========  ===========  ================================  =========================
Spine      Partition    Global route                      Flow after detailed route
(um)       width (um)
=========  ===========  ================================  =========================
210.08     1,622.40     clean, setup +0.160 ns            +0.429 / +0.075 ns, 0 DRC
202.52     1,616.64     1,614 overflowed cells            not routed
192.74     1,613.28     1,525 overflowed cells            not routed
177.18     1,607.52     4,001 overflowed cells            not routed
=========  ===========  ================================  =========================

The overflow lay at the front-end port registers (x = 200 to 400 um) and
beside the code table. The earlier grid had overflowed at 207 um, so the
attempt gained about 25 um (210.08 against 237.42).

Attempt 2, the partition at the banks' width and the SRAMs and pins from the count
-----------------------------------------------------------------------------------

The partition may be as narrow as its two sample SRAMs side by side with a
12 um gap, 1,590.72 um, which would leave a 139 um spine. The spine's SRAMs
and the partition pins were placed from the count. The code table was moved
to the west end of the pinless stretch of ``u_channel0``'s edge, where about
495 wires cross its span on average, against 540 at its first place beside
the centre. The partition pins were left in their order: the sample inputs at
the group's west end and the results next to them are already the shortest
way to the front end and to the merger, and moving the group moves the same
bus across the same cuts. The front-end guide was tried at 150 um and at the
start of the partitions' sample pins, and the top's SRAM Metal5 straps at
twice the partition's pitch.

======================================  =========  ===============================
Change                                  Spine      Global route
======================================  =========  ===============================
Code table beside the centre            202.52     1,614 overflowed cells
Front-end guide 150 um                  202.52     1,242 after repair
Front-end guide 150 um                  188.96     3,372 overflowed cells
SRAM Metal5 at 40 um                    202.52     clean, setup -0.488 ns
Code table west, SRAM Metal5 at 40 um   202.52     overflowed
Code table west, SRAM Metal5 at 40 um   198.74     clean, one detoured merger
                                                   path at -1.86 ns
======================================  =========  ===============================

A guide of 150 um moved the pile-up of port registers to its own east edge
and left the count there unchanged, so the guide went back to 300 um. The
spine stayed at about 200 um, set by routing and not by the FIFO, so the
third attempt followed.

Attempt 3, the result as beats
------------------------------

Each partition now sends its result list as five beats over a 31-wire port
(``result_valid`` and a 30-bit ``result_data``) in place of the 147-wire
result register, and the merger rebuilds the list in its own buffer. The
change and its review are in the specification and the design review table.
The count beside the code table fell from about 500 to 340 to 400.

=========  ===========  ================================  =========================
Spine      Partition    Global route                      Flow after detailed route
(um)       (um)
=========  ===========  ================================  =========================
202.96     1,610.40     clean, setup -0.212 ns            not routed
191.18     1,607.52     clean, setup +0.264 ns            +0.276 / +0.111 ns, 0 DRC
           x 908.00
183.62     1,601.76     845 overflowed cells              not routed
170.06     1,595.52     2,303 overflowed cells            not routed
=========  ===========  ================================  =========================

The partition had been sized for 8.5% of growth and stood at 61.6% when
routed. Sized for 7.8% and then 7.4%, its outline changed by one step of
4 um in height, and the same spine rule then gave these results.

=========  ===========  ================================  =========================
Spine      Partition    Global route                      Flow after detailed route
(um)       (um)
=========  ===========  ================================  =========================
191.62     1,602.24     overflowed after repair           not routed
           x 904.00
195.40     1,604.64     overflowed after antenna repair   not routed
           x 904.00
199.18     1,607.52     clean, setup -0.554 ns            not routed
           x 904.00
203.40     1,605.60     clean, setup +0.077 ns            kept, see Results
           x 900.00
207.18     1,608.96     clean, setup +0.237 ns            +0.234 / +0.070 ns
           x 900.00
=========  ===========  ================================  =========================

At 183.62 um the overflow stood at the front-end port registers and beside
the code table again, in about equal parts. Near 195 um the result turns on
small changes of the outline, so the kept spine is 203.40 um
(``minimum_spine`` 200), with the partition sized for 7.4% of growth.

Results
-------

The kept layout is that of commit ab055e3. The counts of wires across the
same cuts on its placed top were these.

=============  =====  ==========================================================
Cut x (um)     Nets   Largest groups
=============  =====  ==========================================================
300            841    the four sample buses in and out of the port registers
850            331    east partitions' samples 128, result beats 60, code 32
1,250          385    samples 128, result beats 60, code 32, code table data 32
1,850          444    samples 128, merger 67, result beats 46, configuration 32
2,450          221    configuration port 32, FIFO data 32, link output 29
=============  =====  ==========================================================

The whole sign-off runs of both levels (record Top-level sign-off) gave
these figures, against those of the first spine (commit 56e3137).

=====================================  ==================  ==================
Figure                                 Before              After
=====================================  ==================  ==================
Spine                                  237.42 um           203.40 um
Die                                    6.999 mm2           6.776 mm2
Partition, routed utilization          1,632.48 x 900.00,  1,605.60 x 900.00,
                                       62.0%               62.2%
Top's utilization, own script          37.8%               43.1%
Wires across the cut at x = 1,250 um   467                 385
TopMetal2 signal wire                  0                   24,195 um
Top setup and hold (sign-off)          +0.551 / +0.058 ns  +0.865 / +0.077 ns
Partition setup and hold (sign-off)    +0.652 / +0.113 ns  +0.628 / +0.101 ns
Static drop, top VDD and VSS           0.054%, 0.053%      0.206%, 0.233%
=====================================  ==================  ==================

The target of 62% stays open. The three attempts together took the top from
37.8% to 43.1%, and the specification shows that this floorplan cannot give
more than about 52%.

What was not tried
------------------

The front end remains the limit beside the code table. Its 256 sample wires
enter and leave the port registers within 300 um of the west edge, and the
placer piles the registers up at the east edge of any guide. A placement of
the port registers by script, in columns by bit, was not tried. Neither was a
second pin layer on the west edge.
