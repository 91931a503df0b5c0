numbat-ibe specification
========================

numbat-ibe removes interference bursts from the four channels of a coded APD
lidar receiver and reconstructs the echoes that the bursts covered. Each
channel captures a window of 4,096 samples per shot, flags foreign pulses,
correlates the window against the shot's 32-chip transmit code and keeps the
four strongest echoes. Up to two further passes subtract those echoes, erase
the samples that the residual shows as interference, and correlate again. The
top merges the four echo lists and sends them out on the link clock.

The design is built for IHP SG13G2 at 125 MHz. The same RTL is synthesized
for sky130 as the reference, and only the memory, clock-gate and synchronizer
wrappers differ between the two kits. Ports, registers and the record format
are given in the interface description. This document gives the function
exactly enough to build a bit-exact model, and the timing, floorplan, clocking,
power and test plan.

Levels and clocks
-----------------

======================  ==========================================================
Item                    Value
======================  ==========================================================
Top level               ``ibe_top``
Partition               ``ibe_channel``, placed four times as ``u_channel0`` to
                        ``u_channel3``
Sample clock            ``sample_clk``, 125 MHz (8.0 ns), the only clock of a
                        partition
Link clock              ``link_clk``, 100 MHz (10.0 ns), asynchronous
Scan shift              both clock ports at 25 MHz (40 ns)
Modes                   ``func``, ``shift``, ``bist``
Resets                  ``sample_rst_n`` and ``link_rst_n``, active low
Lanes                   ``LANES`` (K) in ``ibe_pkg``, 8 as built, 4 also legal
======================  ==========================================================

The read and mask schedules need K to divide 8 and to be at least 4, so only 4
and 8 are legal. Elaboration stops on any other value. The shot period follows
from K: 2,048 cycles at K = 8 and 3,312 cycles at K = 4 (the smallest multiple
of 16 cycles that holds three passes of 4,096/K + 80 cycles).

Setup uncertainty is 3% of each period (0.24 ns, 0.30 ns and 1.2 ns in shift)
and hold uncertainty is 50 ps. Setup is signed off at ``slow_1p08V_125C`` and
hold at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``, with 5% on-chip
variation.

Shots and windows
-----------------

The shot sequencer in the top starts shot 0 in the cycle after the run bit
(``CTRL.RUN``) reaches the sample domain, and a new shot every shot period while
the bit stays set. The sequencer reads the bit at every shot boundary. A
boundary at which the bit is clear starts no shot and stops the sequencer.
The shot that started before it finishes all its passes and is sent. Setting
the bit again after such a boundary starts shot 0 in the cycle after the bit
reaches the sample domain, at least one shot period and one cycle after the
last shot's start, so shot numbers repeat after a restart. Clearing and
setting the bit again between two boundaries has no effect, and the
numbering goes on. The shot number is 8 bits and wraps.

The window of a shot is the 512 cycles (4,096 samples) that follow its start.
Each channel announces its window on ``fe_blank``: ``fe_blank[n]`` is low at
the pin in exactly the 512 cycles in which the window's samples are present at
``fe_sample<n>``, and high in every other cycle. The sample in byte j
(bits 8j+7 to 8j) of ``fe_sample<n>`` in window cycle t is window sample
``x[8t + j]``. Byte 0 is the earliest sample of the cycle.

Samples are signed 8-bit two's complement values. ``|x|`` below is the
magnitude, so ``|-128|`` is 128.

Every shot uses the code held at entry (shot number) of the code table, read
when the shot starts. Code bit k is chip k, and chip k has the sign
``s[k] = +1`` where the bit is 1 and ``-1`` where it is 0.

Detector
--------

The detector runs over the window of each shot, one cycle of eight samples at
a time, and starts from the same state at every window. Its registers are
sampled at the window's first cycle.

Noise floor
  ``F`` is a 12-bit unsigned value with four fractional bits. It is set to
  ``FLOOR_INIT * 16`` before cycle 0. The threshold of a cycle is
  ``T = min(255, (F >> 4) + DET_MARGIN)``. In a cycle with no high sample,
  ``m = (sum of |x| over the eight samples) >> 3`` and
  ``F = F + ((16 * m - F) >>> 4)``, where ``>>>`` is an arithmetic shift of the
  signed difference (rounding towards minus infinity). In a cycle with a high
  sample ``F`` is unchanged.

High and rising samples
  Sample j of cycle t is high when ``|x| > T``. It rises when it is high and
  ``|x[i]| - |x[i-1]| >= RISE_MIN``, where ``x[i-1]`` is the previous sample
  of the window and is taken as 0 for sample 0 of the window.

Pulses
  A pulse is a run of consecutive cycles that each hold at least one high
  sample. It ends at the cycle before the first cycle without a high sample,
  or at the window's last cycle if it is still open there. A pulse is foreign
  when its first cycle holds a rising sample and its length in cycles is at
  most ``WIDTH_MAX``. ``WIDTH_MAX`` is 5 bits, and 0 makes no pulse foreign.

Mask
  Every sample of every cycle of a foreign pulse is erased: its mask bit is 1.
  All other mask bits are 0. Because a pulse can only be judged when it has
  ended, the detector holds each cycle's mask bits for 32 cycles before the
  window writer stores them. A foreign pulse is at most 31 cycles long, so it
  has been judged before its first cycle leaves that delay line.

Correlation
-----------

A pass correlates the window against the code at every lag ``L`` from 0 to
4,032, the lags at which the whole 64-sample code lies inside the window. Let
``x`` be the window's samples, as captured, and ``m`` the mask that the pass
uses (see Passes). For chip k at lag L:

- the chip sum is ``p = x[L+2k] + x[L+2k+1]`` (9 bits, signed);
- the chip is clean when ``m[L+2k] = 0`` and ``m[L+2k+1] = 0``.

The lag's sum is ``S(L)``, the sum of ``s[k] * p`` over the clean chips, and
its count ``N(L)`` is the number of clean chips. ``S`` lies between -8,192 and
8,192 and ``N`` between 0 and 32.

A lag is scored when ``N(L) >= MIN_CHIPS`` and ``S(L) > 0``. A ``MIN_CHIPS``
of 0 counts as 1, which keeps a lag with no clean chip from scoring. The
normalized score of a scored lag is

    ``score(L) = (S(L) * R[N(L)]) >> 6``, with ``R[n] = floor(32768 / n)``

and every other lag has a score of 0. The score is 18 bits unsigned. Since
``S <= 256 * N``, it never exceeds 131,072. A score of 1,024 corresponds to an
echo amplitude of one least significant bit per sample.

Echo rule
---------

Lag L holds an echo when ``score(L) >= max(1, SCORE_MIN)`` and its score
exceeds that of every other lag within 7 lags, with the lower lag winning a
tie:

- ``score(L) > score(L')`` for every ``L'`` from ``L - 7`` to ``L - 1``, and
- ``score(L) >= score(L')`` for every ``L'`` from ``L + 1`` to ``L + 7``.

Lags below 0 and above 4,032 count as score 0. Two echoes are therefore at
least 8 lags (1.2 m) apart, and a group of K consecutive lags holds at most
one.

Peak list
---------

The peak list holds up to four echoes, each a score and a lag, ordered by
score from the highest, and is cleared at the start of every pass. Echoes are
offered in increasing lag order. A new echo is inserted ahead of the first
entry whose score is strictly lower, so that an earlier echo stays ahead of a
later one with the same score. When the list is full, the last entry falls
out, and an echo whose score is not above the last entry's is dropped.

Passes
------

Pass 1 uses the detector's mask, ``m1``.

Pass p (2 or 3) first forms the residual of every sample against the echoes
that pass p - 1 left in its peak list. For an echo with lag ``Le`` and score
``Se``, the amplitude is ``a = Se >> 10`` (0 to 128), and it contributes
``s[(i - Le) >> 1] * a`` to sample i where ``Le <= i <= Le + 63``. The
residual is ``r[i] = x[i] - C[i]``, where ``C[i]`` is the sum of those
contributions. Sample i is erased in pass p when
``|r[i]| > ERASE_THRESHOLD``. The pass's mask is
``mp[i] = m(p-1)[i] OR erased``, it is written back to the mask bank, and
the pass correlates the original samples ``x`` with ``mp``. The subtracted
samples serve only the threshold test and are never correlated.

A shot runs pass 1, and then:

- if pass 1 leaves an empty list, the shot ends after pass 1;
- otherwise pass 2 runs;
- after pass 2, pass 3 runs only if pass 2 erased at least one sample whose
  mask bit had been 0.

The shot's result is the peak list of its last pass, together with the number
of passes run. Pass 3 can erase more samples, but no pass 4 follows.

Records
-------

Each shot gives 16 records, four per channel in channel order, each channel's
four in list order. An entry that the list does not hold gives a record with
its valid bit clear and score and lag 0. The record format is in the
interface description.

Channel partition
-----------------

The units of ``ibe_channel``, in data-flow order:

==================  =============================================================
Unit                Function
==================  =============================================================
Input register      Registers the eight samples of each cycle from the top
Detector            Noise floor, pulse tests and the 32-cycle mask delay line
Window writer       Writes one 64-bit sample word a cycle and one 16-bit mask
                    word every second cycle into the write bank
Sample banks        Two 512x64 SRAMs, ping-pong by shot
Mask banks          Two 256x16 SRAMs, ping-pong by shot
Pass control        Read and write-back addresses, pass sequence, early end,
                    pass timing counters, result beats to the merger
Residual stage      Subtracts the previous pass's echoes from a copy of the read
                    samples and erases samples over the threshold
Tap line            Shift register of 64 + K - 1 samples with their mask bits,
                    advanced K samples a cycle
Correlator          K lanes that share the chip sums of the tap line, sign and
                    mask them, add them in carry-save trees and normalize by the
                    reciprocal table
Peak unit           Echo rule over the 7-lag neighbourhood and insertion into
                    the four-entry list
Registers           The channel's configuration registers
Gain and blanking   ``GAIN`` and the window's blanking output, registered at the
                    partition pins
SRAM collar         Drives the SRAMs' BIST pins from the top's BIST bus and
                    compares read data locally
==================  =============================================================

Window and banks
~~~~~~~~~~~~~~~~

The banks take turns: every shot start moves to the other bank of both the
sample and the mask memories, so that a shot is written while the other bank
is processed, whatever the shot numbers are. The first shot after a reset of
the sample domain is written into bank 1. Word w of a sample bank holds
window samples ``8w`` to ``8w + 7``, sample j in bits 8j+7 to 8j. Word v of a
mask bank holds the mask bits of samples ``16v`` to ``16v + 15``, bit j for
sample ``16v + j``. The shot's code and shot number are held with its bank.

Release 1.0 took the bank from the lowest bit of the shot number. A restart,
which numbers from 0 again, could then write an even last shot's bank, with
its code and shot number, while that shot's third pass still read it, and the
interface of that release asked for two shot periods between clearing and
setting ``CTRL.RUN``. Since release 1.1 the bank is a toggle of its own,
which changes at every shot start.

The mask bank is single-port. From pass 2 on, the pass reads a mask word in one
cycle and writes it back, updated, in another, and these alternate with the
reads, which exactly matches eight samples a cycle. Pass 1 writes nothing
back, so its write slots take the detector's last mask words of the same
shot, which leave the delay line after the window has ended. Pass 1 reads
those words about 500 cycles after it starts.

Every wrapper returns read data in the cycle after the read, and the logic
behind it registers that data in a flop placed under the macro's pins before
any use. The IHP 512x64 gives its data 6.4 to 6.7 ns after the clock at the
slow corner, so no logic can stand between its pins and that flop.

Pass timing
~~~~~~~~~~~

At K = 8 a pass reads the 512 words of the window in 512 consecutive cycles.
At K = 4 it reads one word every second cycle. The read data is registered
(1 cycle after the read), goes through the residual stage (2 cycles) and
enters the tap line K samples a cycle. One further shift with masked samples
completes the last lag group. The correlator, the echo rule and the insertion
then take the remaining cycles up to the final insertion, two of those cycles
for the 7-lag neighbourhood.

The next pass needs the final list of the previous one in its residual stage,
which takes its own copy of the four echoes in the cycle after the final
insertion. The next pass's first read, whose data reaches that stage a cycle
after the read, issues in the cycle of the final insertion. Its first read
issues 12 cycles after the previous pass's last read at K = 8 and 14 at K = 4.
The limits are:

=====================================================  ==========================
Figure                                                 Limit
=====================================================  ==========================
Pass length, first read to the next pass's first read  at most 4,096/K + 80 (592)
Gap, last read to the next pass's first read           at most 16 cycles
Echo latency at K = 8, last sample to last record      at most 1,900 cycles
Shot rate per channel at K = 8                         at least 61.0 kHz
Shot rate per channel at K = 4 (3,312-cycle period)    at least 37.7 kHz
=====================================================  ==========================

Pass 1 starts when the shot's last sample is in its bank. Three passes end
about 1,600 cycles later, well before the next window is complete, so one bank
is always free to be written.

Result beats
~~~~~~~~~~~~

A partition sends its shot's result to the echo merger in five beats on the
30-bit ``result_data``, with ``result_valid`` high in each of them, and keeps
no copy of it. Let f be the cycle in which the last pass's list is final.
Beat 0, the header, is taken from the pass state in cycle f, and beats 1 to 4
carry the four entries of the peak list in list order, one a cycle. The beat
format is in the interface description.

The peak list must not change until its last entry has left, so the pass
control stays busy through the beats. A window that is complete in cycles f to
f + 4 therefore starts its pass 1 with the pass start in cycle f + 6. That can
only happen when the passes of a shot reach past the end of the next window,
which the budgets exclude at K = 8 (3 x 592 of 2,048 cycles) and the measured
pass length of 1,036 cycles excludes at K = 4.

The merger registers the strobe at the partition edge and shifts the data
straight into that partition's part of its buffer. It counts the result in
cycle f + 7, once the strobe has fallen. The burst then reads the buffer
itself, with no further copy, so no beat of a partition's next result may
arrive before the shot's burst has ended. The pass budgets leave far more than
that. A partition's next result begins at least SHOT_CYCLES + 4,096/K -
3 x (4,096/K + 80) cycles after the last result of the previous shot, which is
784 cycles at K = 8 and 1,024 at K = 4.

A sample reset clears the beat counter of every partition and the strobe
registers of the merger at once. A result that the reset cuts short is never
counted, and the partition's next result arrives whole. The rules that
verification checks at the partition ports are in the interface description.

Latency budget
~~~~~~~~~~~~~~

The latency of a shot at K = 8, from its last sample at the pins to the last
record on ``echo_data``, adds up as follows:

================================================  ===============
Step                                              Sample cycles
================================================  ===============
Front-end and partition input registers, writer   3
Three passes, including the last pass's tail      at most 1,600
Result beats up to the merger's first FIFO write  10
32 FIFO words, written one a cycle                32
Gray pointer synchronizers (two link cycles)      about 6
16 beats on the link, one FIFO word a link cycle  40
================================================  ===============

That totals about 1,693 cycles against the 1,900-cycle limit. The detector's
32-cycle hold adds nothing, because pass 1 reads the last mask words about 500
cycles after it starts.

Top level
---------

==============================  ==================================================
Unit                            Function
==============================  ==================================================
Front-end port registers        Capture the four sample buses and launch the gain
                                and blanking outputs, within 300 um of their pins
Shot sequencer and code table   Times shots, reads the shot's code from the
                                256x32 code table, and broadcasts it with a shot
                                strobe and the shot number to the partitions
Configuration decoder           Parses packets on ``link_clk`` and passes
                                register and code writes into the sample domain
                                through a toggle handshake with held data
Echo merger                     Takes each partition's result beats into its own
                                buffer and writes a shot's 32 words to the FIFO
                                once all four have reported it, or drops the shot
                                when 32 words are not free
Echo FIFO                       Two-port 256x32 SRAM, port A written on
                                ``sample_clk``, port B read on ``link_clk``, Gray
                                pointers through two-stage synchronizers
Link output                     Joins two FIFO words into one 64-bit beat
SRAM BIST controller            March test over all 18 SRAMs in ``bist`` mode
Reset synchronizers             Each reset into each domain, bypassed in
                                ``test_mode``
==============================  ==================================================

Code table access
~~~~~~~~~~~~~~~~~

The code table is single-port. The sequencer's read at a shot start has
priority. A configuration write that meets it in the same cycle is held and
performed in the next cycle, and its handshake completes only then, so no
write is lost. A read of the entry that a held write will change returns the
old code. Neither reset changes the code table.

Echo merger and FIFO
~~~~~~~~~~~~~~~~~~~~

The merger's buffer has one part for each partition, and each partition's
result beats are shifted into its own part as they arrive, so no partition
ever waits and results that arrive in the same cycle are all taken. The
merger waits until all four channels have a new result for the same shot, and
then writes the 32 words from its buffer in one burst if at least 32 words of
the FIFO are free. Otherwise it drops the whole shot, counts it in a 6-bit
saturating counter, and carries the count in every record of the next shot
that it writes. The count then starts again from 0.

The merger takes the results of the newest shot for which all four channels
have reported. A shot that only some partitions have reported when a result
of a newer shot arrives is left out, and is not counted as dropped. Shots that
complete while a FIFO reset holds the write pointer are dropped and counted
like any other.

The FIFO holds 256 words, eight shots. The link output holds up to four
records taken from the FIFO, three waiting and one on ``echo_data``. An echo record is two words, the upper
half of the beat first. The link output presents a beat when it holds both
words of a record, and holds ``echo_data`` steady while ``echo_valid`` is high
and ``echo_ready`` is low.

Resets
~~~~~~

Both resets are asserted asynchronously and released through two-flop
synchronizers. Each reset is also synchronized into the other domain, so that
every crossing is cleared on both sides, each side on its own clock.

================================  ==================================================
Event                             Effect
================================  ==================================================
``sample_rst_n`` low              The sample domain, the four partitions and their
                                  SRAM collars are reset. In the link domain, the
                                  FIFO read pointer, the link output and the
                                  handshake's link side are reset two to three link
                                  cycles later, which empties the FIFO and drops a
                                  write still waiting to cross. ``cfg_ready`` falls
                                  on the third or fourth ``link_clk`` edge
``link_rst_n`` low                The link domain is reset, ``cfg_ready`` and
                                  ``echo_valid`` fall at once. In the sample domain
                                  the FIFO write pointer and the handshake's sample
                                  side are reset two to three sample cycles later,
                                  and the merger abandons the shot it is writing
                                  and counts it as dropped
Both                              Every register of the design is reset
================================  ==================================================

After a FIFO reset the merger resumes at the first word of a later shot, and
the link output's word pairing starts again from an empty state, so the first
beat after any reset is a whole record.

The minimum length of either reset is 80 ns, eight link cycles or ten sample
cycles. That covers the two-to-three-cycle synchronizers into the other domain
and the one cycle in which the partitions' registered reset takes effect. A
shorter pulse on one reset may leave the crossing of the other domain
uncleared.

``cfg_ready`` is low while the link domain is in reset, while the sample
domain's reset is seen in the link domain, and while a register write is
waiting to cross. A packet word offered in those cycles is not accepted and
must be held by the sender.

BIST mode
~~~~~~~~~

While ``bist_mode`` is high, the functional logic of both domains is held in
reset, and the SRAMs are driven only from their BIST pins. The controller
raises the macros' ``BIST_EN`` two cycles after the functional reset has
taken hold and drops it two cycles before it releases that reset, so that no
functional access meets a change of ``BIST_EN``. In ``bist`` the FIFO's port B
is clocked from ``sample_clk`` through its BIST clock pin, and its read data is
compared in a ``sample_clk`` flop.

A rising edge of ``bist_start`` runs a March C- test over every SRAM, first
the 512-word memories and then the 256-word ones. The six elements
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and up(r0), ten
operations a word at one operation a cycle, run with the data background all
zeros, and then again with every bit inverted. An edge of ``bist_start`` while
``bist_mode`` is low is ignored, and ``bist_start`` already high when
``bist_mode`` rises is no rising edge. Each partition's collar compares
its own read data and keeps a sticky fail bit, and ``bist_fail`` is the OR of
all of them and of the top's. ``bist_done`` rises when the test ends and stays
high until ``bist_mode`` falls or a new start. After ``bist_mode`` falls, the
FIFO is empty and the next shot runs as after a reset.

Floorplan
---------

The outlines are set from the synthesized netlist with scan flops: a
partition's core is its cell area plus 7.4% for the tree and repairs, plus its
SRAMs, over 0.62. The partition is made as narrow as the spine allows and as
tall as that area then needs, the die follows at 1.6:1, and the spine takes
the height left between the two rows of partitions.

==============================  =========================  ==================
Region                          Size (um)                  Notes
==============================  =========================  ==================
Die                             3,290.40 x 2,056.74        6.77 mm2, 1.6:1
Partition                       1,604.64 x 896.00          62% utilized
Spine                           3,240 x 211.40             top logic, 2 SRAMs
Channel between the columns     29.76                      routing and supply
Edge margin                     about 25                   supply and pins
==============================  =========================  ==================

Two placement guides hold groups of the top's registers: the front-end port
registers within 300 um of the west edge, and the BIST collar's compare
registers (the FIFO's capture registers, the expected bit's delay line, the
read delay and the fail flag) in 200 x 50 um under the code table, so that
the compare of both SRAMs' read data is local and the FIFO's read data
crosses the spine instead, on a path bounded at one sample period. Its 32
nets of 1.6 mm run through repeaters that hold the transition limit, and the
path has +0.392 ns in release 1.5 (+0.235 ns in release 1.4), after the
FIFO's 5.56 ns read at the slow corner (+0.469 ns in release 1.3 with one
buffer a net at 1.5 ns).

Spine height
~~~~~~~~~~~~

For two columns of partitions of width W and area A, the 30 um channel and
the 25 um margins, the die is 2W + 81 um wide, its core about
(2W + 81)/1.6 - 53 um high, and the spine about

    S = 1.25 W - 2 A / W - 2 um.

It falls by about 2.3 um for each um that the partition narrows, since
dS/dW = 1.25 + 2 A / W^2. Two limits bound it from below. The partition must
hold its two 784.48 um sample SRAMs side by side with a 12 um gap and its core
margins, 1,590.72 um, where S would be about 139 um. The spine must hold the
echo FIFO, 136.97 um high, with its keep-outs, 165 um.

The top's cells and SRAMs take 189,068 um2 and 145,755 um2 when routed in
release 1.4, whose transition limit and port buffers added about 27,500 um2
of cells to release 1.3's. Its free area is the spine, S by about 3,240 um,
and the two channels beside the partition rows, about 54,000 um2 together.
Utilization is therefore about 57% at the FIFO's 165 um and 47% at the
203.40 um of that layout. The 62% of the plan would need a spine of about
150 um, below the FIFO, so this floorplan cannot reach it with the top's
content, and about 57% is the best that it can give. In release 1.5 the
clock gating took the top's routed cells down to 180,426 um2, and the
smaller partition left a spine of 211.40 um, which gives 44.1%.

The spine is set by its routing, above both limits. The count of wires that
cross each cut through the spine by bus (``build/pnr/ibe_top/4_place.cuts.txt``,
written by the layout flow) is largest at the front-end port registers, about
800 within 300 um of the west edge, and beside the code table, where the
SRAM leaves only Metal5 and TopMetal2 to the wires that pass it. With the
result registers sent as beats over a 31-wire port, about 380 wires pass the
code table, against 500 with the 147-wire parallel port. The spine then
routed at 191 um with one partition outline and overflowed at 195 um with the
next, so it is held at 200 um or more (``minimum_spine`` in the layout
settings), which gave 203.40 um in release 1.4. In release 1.5 the smaller
partition leaves 211.40 um. At 184 um global routing overflowed at both
places.

The die is a 1.6:1 rectangle, the partitions form a 2x2 array around a
horizontal spine, and every partition's pins face the spine. ``u_channel0``
and ``u_channel1`` sit north of the spine in orientation R0, ``u_channel2``
and ``u_channel3`` south of it, mirrored (MX).

Inside a partition (R0, spine to the south), the two 512x64 sample SRAMs stand
side by side along the north edge with their pins facing south. The tap line
and the read-data flops run in a band just below their pin edge, and the K
lanes fill the band below that, so the tap line never crosses an SRAM. The two
256x16 mask SRAMs sit in the south corners, flipped so their pins face north.
The partition pins are on the south edge, in one group from about x = 260 to
760 um: sample inputs at its west end, then the code, the clock near the
middle of the group, configuration, the result beats, gain and blanking, BIST
and scan.

In the spine, from west to east: the front-end port registers and the sample
clock entry, the code table and shot sequencer west of the centre, the BIST
controller and echo merger at the centre, then the echo FIFO, the
configuration decoder and the link clock domain at the east end. Each spine
SRAM stands against a stretch of partition edge that has no pins.

Pins
~~~~

The top's signal pins stand on the west and east edges within the spine,
from y = 926.46 to 1,129.86 um, which is the spine less the partitions'
4 um keep-outs. There the spine's rows reach to 25 um from the edge, so that
every port's first cell (an input's) or last cell (an output's) stands
within 100 um of its pin. Beside the partition rows, where release 1.3 put
pins up to 200 um beyond the spine, the top has no rows, and each port buffer
stood a median 350 um from its pin. The pins are 0.72 by 0.20 um and at least
two tracks apart, on Metal3 and Metal5, which run horizontally at a pitch of
0.42 um. TopMetal2 carries the supply straps to the die edge and holds no
pins.

=====  =====  ==================  ===================  ======
Edge   Pins   Tracks a layer      Slots on two layers  In use
=====  =====  ==================  ===================  ======
West   286    483                 484                  59%
East   148    483                 484                  31%
=====  =====  ==================  ===================  ======

One layer gives 242 slots at two tracks apart, fewer than the west edge's 286
pins, so both layers are used on both edges. The layout flow counts the
slots again before it places the pins. The supply's via stacks at the
TopMetal1 columns next to each edge cover about a third of the Metal5 tracks
in the band, and the router still reaches every pin. ``sample_clk`` and
``link_clk`` are fixed at the spine's middle, y = 1,028.16 um.

Each port's buffer is placed at its pin and fixed there once repair has sized
it, and repair leaves the net from the pin to the buffer alone. Where
timing-driven placement has already put a repeater far from the pin, a
buffer is added at the pin. The west edge's buffers join the front-end guide,
which keeps every cell outside its group out of the west end. Each clock
enters through a buffer beside its pin, ahead of its tree's root. The
floorplan check holds both rules, the pins within the spine and every cell on
a port's net within 100 um of its pin, on the placed and the routed top.

The plain channel between the partition columns is at most 30 um. Partitions
route Metal2 to TopMetal1, and the top Metal2 to TopMetal2, which it shares
with its supply straps. Over an SRAM only Metal5 and above are free, because
the macros block Metal1 to Metal4.

Power
-----

Each partition has Metal1 rails, Metal5 straps over the SRAMs that cross
their Metal4 supply pins, and TopMetal1 straps, which are its supply pins.
Over the logic the rails join the TopMetal1 straps directly, because Metal5
runs parallel to the rails and could not be tied to them. The top has the
same in the spine and in the channel between the partition columns, and
TopMetal2 straps over the whole die, which join the partitions' TopMetal1
straps and the spine's. The top is fed at both ends of every TopMetal2 strap
on the west and east edges. The 3% static drop per rail is split evenly,
1.5% inside a partition and 1.5% in the top, because the drops of the two
levels add.

The grids are sized for three times the current that the sustained workload
drew when they were planned, to cover data with more activity than the
bench's. That workload drew 36.8 mW in a partition and 160 mW in the whole
die at 1.2 V, which gives design currents of 92 mA and 400 mA. The grids are
kept at that size. Since release 1.5 the workload draws 33.2 mW and
140.4 mW, so they now carry 3.3 and 3.4 times its current.

=====================  ==========  ========  =========================  =========
Grid                   Width (um)  Pitch     Share of TopMetal layer    Set by
=====================  ==========  ========  =========================  =========
Partition TopMetal1    4.0         50.4 um   16%                        drop
Top TopMetal1          4.0         50.4 um   16% of the spine           rows
Top TopMetal2          4.8         48 um     20%                        drop
SRAM Metal5            2.2         20 um     22% over the partition's   pins
                                   or 40 um  and 11% over the top's
=====================  ==========  ========  =========================  =========

Each pitch holds one VDD and one VSS strap, 8.6 um apart on TopMetal1 and
24 um apart on TopMetal2.

The top's drop is set by its TopMetal2 straps, each fed at both ends and
loaded evenly along its length L, so that the drop at its middle is
I rho L / (8 N w) for N straps of width w on each net, a current I and a
sheet resistance rho of 0.0145 ohm per square. With L = 3,270 um, a design
current of 0.4 A and 1.2% of the supply (14.4 mV) for TopMetal2, which
leaves 0.3% for the vias and the spine's own grid, N w must be at least
165 um on each net. Straps 4.8 um wide at a 48 um pitch give 42 on each net
and N w = 202 um, so the sustained workload itself drops about 0.3% there.
The width stays below 5 um, the width above which a TopMetal2 line needs
5 um of space over a parallel run of 50 um (rule TM2.bR), so the router's own
spacing holds beside the straps, and the top's signals route on TopMetal2
between them. Each strap is centred between two of the layer's tracks and
takes two of them. TopMetal2 is 20% supply, against two thirds with the
first grid of 20 um straps at a 60 um pitch.

In a partition the drop comes from the vias and the SRAM supply more than
from the straps, so the pitch was taken from the flow's drop estimate at
placement, which assumes about eight times the workload's activity. Scaled
to the design current, the estimate gives 0.3% at a pitch of 25.2 um, 0.8%
at 50.4 um and 2.9% at 100.8 um. The partition uses 50.4 um, the widest of
the three within its 1.5%, which halves the via stacks from the rails to
TopMetal1 against the first grid. The top's TopMetal1 in the spine uses the
same pitch, set there by the rows: every row segment must cross a strap of
each net, and segments too short for that are removed. The top's SRAMs have
Metal5 straps at twice the partition's pitch, because the wires that pass
the code table have only Metal5 and TopMetal2 over it. A VDD strap still
falls on each macro's periphery pins, below 38 um of its pin edge, and on its
array pins, and every VSS pin is crossed.

Clocks
------

``sample_clk`` enters at the west end of the spine through a buffer beside
its pin and is carried east by a balanced trunk, with taps to each partition's clock pin and to the spine
logic. Each partition builds its own tree, and the top taps a partition's
clock pin earlier by that partition's insertion delay, as the partition's
timing view gives it (its max_clock_tree_path). ``link_clk`` has a small tree
at the east end, behind a buffer beside its pin. Every net, clock nets included, has a fanout of at most 8.

A partition's registers must be clocked within 0.1 ns of the spine's, which
is twice the hold uncertainty, at the slow and the fast corner. The figure is
the mean clock arrival at the partition's registers less the mean at the
spine's registers, each midway between early and late, in func mode. The
estimates before routing are too far off to balance the two levels, so the
routed top is judged on the extraction that sign-off uses, and its ECO stage
puts buffers in front of an early partition's clock pin. One buffer there
adds about 0.094 ns at the slow corner and 0.041 ns at the fast, so a
partition that is early at the slow corner and late at the fast cannot be
brought to zero at both. The ECO takes the buffer count whose worse corner
lies nearest the spine. The stage times the top flat, with each partition
copy as the partition's routed netlist and extraction, so that its figure is
the one that flat timing gives. The buffers go in ahead of the stage's
timing repair, so that the repair sees the partitions' later launch. On the
routed top of release 1.5, whose spine tree holds the top's clock gates,
every partition was 0.44 to 0.46 ns early at the slow corner and 0.14 to
0.16 ns early at the fast, and took four or five buffers. Every partition is
then within 0.07 ns of the spine at both corners (-0.035 to +0.054 ns slow,
+0.028 to +0.067 ns fast, flat timing of release 1.5). A partition's tree and the
spine's differ most at the slow corner, and a buffer buys only half as much
delay at the fast, so that a partition early at one corner and late at the
other cannot be brought to zero at both. Flat timing
then checks the figure at both corners and fails above 0.1 ns.

The SRAM clock pins are taken early from the tree, and their address and
write paths absorb that skew.

Clock gates are ``ibe_clock_gate`` wrappers, one per enable group, with their
test enable on ``scan_en``. A register is gated wherever the breakdown of the
workload's power showed it loaded in cycles whose data no one uses, or data
that does not change. A gate in front of registers with an asynchronous reset
is also enabled while that reset is low, so that the registers take their
reset values in a simulation whose reset never falls. The gates and their
enables:

the top's front-end sample registers (while the channel's ``fe_blank`` is
low), the correlator lanes (while a lag group is in a stage), the tap line (a
shift), the residual stage (a word in the pipeline, its echo terms only in
erasing passes), the peak unit (a step, an insertion), the input register
(the capture window, the bank strobe, the window timer), the configuration
registers (the cycle after a write), the pass control (pass starts, result
beats), the window writer, the SRAM read flops (a read), the SRAM collar's
BIST registers (BIST_EN), and at the top the link output's slots and beat,
the echo merger, the FIFO word, the shot code, the code table data, the held
configuration word and the BIST capture registers (each on its own load).
runs/release_1_5.rst gives the share of registers behind a gate and each
gate's enable duty on the workload.

Timing closure
--------------

Every layout stage takes its wire resistance and capacitance from the kit:
the resistance of each routing layer from the technology LEF or the
extraction rules, whichever is higher, its capacitance from the extraction
rules for a wire of minimum width with a neighbour on the next track at one
side, and each cut's resistance from the LEF. The slow corner scales the
capacitance by 1.12 and the fast by 0.88, as sign-off does. Every routed
stage is extracted and timed as sign-off extracts and times it, with the same
cell Liberty, and its worst slack must agree with sign-off's within 10 ps.

Before routing the estimates read the worst setup better than the routed
extraction does. On the partition of release 1.3 the placement estimate after
the tree gave +0.370 ns and the global-route estimate +0.288 ns, against
+0.241 ns routed. On the top of release 1.2 the global-route estimate missed
one path of the BIST collar, with three long nets in the spine, by 0.72 ns.
The top now holds that compare's registers in a guide under the code table
(section Floorplan), and its routed setup before the ECO stage, +0.396 ns,
lies within 0.11 ns of the global-route estimate. The flow therefore repairs setup to
a margin of 0.25 ns before routing, about 3% of the sample period, and repairs
what the routed extraction still shows on the top's routed layout, to a
margin of 0.05 ns, in its ECO stage. The clock latency estimates lie within
0.12 ns of the routed figure at both levels. Hold is repaired with a margin of
0.1 ns, which IHP's SRAM inputs need.

Transition limit
~~~~~~~~~~~~~~~~

Every mode's SDC at both levels sets a maximum transition of 1.0 ns on the
design. That is one eighth of the 8 ns sample period, and it lies below the
cell tables' point at 1.263 ns, short of their last and coarsest step to
2.507 ns, which is the library's own default limit. Without it, release 1.3
had 91 partition nets and 257 top nets over 1.0 ns at the slow corner, the
worst at 1.88 ns. The SRAMs' input limits, 0.595 ns at the slow corner, are
tighter and stand as their Liberty gives them. Sign-off's electrical check
holds the limit at every corner, the hand-off SDCs carry it, and every pin of
both levels' Liberty models allows at most 1.0 ns (an input a little less,
for its internal wire).

The flow repairs transitions to 0.8 ns, a margin of 20%, at placement, after
the tree and at global route, with a repeater at least every 400 um. The
top's hold buffers on long wires crossed 1.0 ns once routed, so the top
repairs transitions again after its hold repair at global route, and on the
routed extraction, to 0.9 ns, in its ECO stage. Each level's last stage must
show no pin over a limit. The clock tree builder aims at 92.5 ps at the
registers, and sign-off holds clock pins to 150 ps at the typical corner, so
the limit never binds on a clock net. In release 1.5 the worst routed
transition is 0.857 ns in the partition and 0.849 ns at the top, at the slow
corner (``make net-report``).

Kit views
---------

Every IHP view is read from the installed kit under ``PDK_ROOT``, in place,
by synthesis, the layout flow, flat timing, the hand-off views, simulation
and both sign-off configurations, which name the kit's cell Liberty for every
corner, its technology and cell LEFs, cell layouts and cell netlist, and the
512x64 SRAM's LEF, layout and Liberty. Up to release 1.2 the flow and sign-off
read the flow platform's copies. ``flow/kit_views.py`` compares the two sets;
this table summarizes its output (run at release 1.3):

==============================  ================================================
View                            Platform's copy against the installed kit's
==============================  ================================================
Cell Liberty, slow, typical     Revision 0.1.3 (June 2025) against 0.1.4
and fast                        (November 2025), 84 cells in both. The delay,
                                setup and hold tables agree within 0.1%. The
                                input pin capacitance of 392 of 412 pin edges
                                is a range in 0.1.4 where it was one value, and
                                its upper end is 11.6% larger on average and up
                                to 63% larger at the slow corner (12.4% and
                                13.4% at typical and fast).
Technology LEF                  TopMetal1 pitch 2.28 against 3.28 um. TopMetal2
                                has a width-dependent spacing table only in the
                                kit's (5 um beside a wire of 5 um or wider over
                                a parallel run of 50 um). The TopVia1 and
                                TopVia2 generate rules are renamed (viagen56
                                and viagen67 against viaTop1Array and
                                viaTop2Array), with enclosures of 0 and 0.61 um
                                against 0.1 and 0.42 um for TopVia1, and 0.55
                                against 0.5 um for TopVia2. Metal2 has a wire
                                extension of 0.1 um only in the platform's.
Cell LEF                        Bus bit characters alone.
Cell layout (GDS)               Identical.
Cell Verilog                    Sixteen sequential cells: port order, and the
                                kit's ties the models' clock and reset error
                                input to 0. Simulation already read the kit's.
Cell netlist (CDL)              Device and internal net names, and the order of
                                series devices, in seven cells.
512x64 SRAM Liberty             One ``max_capacitance`` written as a string in
                                the platform's.
512x64 SRAM LEF and Verilog     Identical.
512x64 SRAM layout              The kit's adds the macro's outline on the
                                boundary layer (189/4).
Other three SRAMs               Only in the kit, and read from it before too.
Extraction rules, layer map     Identical.
==============================  ================================================

Each step reads these views, all from the kit:

====================  ==========================================================
Step                  Views
====================  ==========================================================
Synthesis             cell Liberty (slow), SRAM Liberty (slow), technology and
                      cell LEFs, SRAM LEFs
Layout flow           cell and SRAM Liberty at each corner, technology, cell and
                      SRAM LEFs, extraction rules, cell and SRAM layouts and the
                      layer map for the GDS
Flat timing           cell and SRAM Liberty, technology, cell and SRAM LEFs
Hand-off views        as the layout flow
Simulation            cell and SRAM Verilog models
Sign-off              cell Liberty at each corner (``[[corner]]``), technology
                      and cell LEFs, cell layouts and cell netlist
                      (``[platform]``), the 512x64 SRAM's LEF, layout and
                      Liberty (``[[macro]]``), the other SRAMs as the kit's
                      macros
====================  ==========================================================

No platform file is kept: the kit has every view, and every tool reads the
kit's. The one script that still names a platform file is the one that times
a routed stage as release 1.1's flow did, with the platform's RC script, for
the correlation record. The wider pin capacitance range is why 0.1.4 reads
paths slower: release 1.2's partition, laid out on 0.1.3, misses setup by
13 ps on 0.1.4, on the path from the correlator into the peak unit's
``candidate_clear``, and its four copies carry the miss into the top.

Test
----

Every flop becomes a scan flop after the floorplan, and chains are stitched
by location after global placement. A chain holds at most 1,250 flops. A
partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, and the
top has four of its own, three on ``sample_clk`` and one on ``link_clk``. The
top's ``scan_in`` and ``scan_out`` carry all 20 chains, partition n on bits
4n to 4n+3 and the top's own on bits 16 to 19, of which bit 19 is the
``link_clk`` chain. No chain crosses a clock
domain, and none ends on the first stage of a synchronizer. The first stages
are the ``first`` flops of every ``ibe_sync`` and ``ibe_reset_sync`` instance,
listed from the RTL hierarchy of each level: the top has 29 in 12
synchronizers, and the partition has none. The stitcher moves such a flop away
from a chain's end, and the floorplan and scan check fails a chain that ends
on one. In ``test_mode``
the reset synchronizers are bypassed, and the reset that each domain carries
into the other is held inactive, so each domain is reset from its own pin
alone.

Views of the block
------------------

The block is handed off with views of its own beside those of its levels: a
LEF abstract of ``ibe_top`` with the die outline, every signal pin as in the
GDS, ``VDD`` and ``VSS`` on the TopMetal2 straps and obstructions on every
layer but at the pins, a Liberty model for each mode at the slow and fast
corners and func at typical, written on sign-off's extraction, and a table of
the 20 scan chains with their ports, lengths, clocks and partition chains.
The LEF must equal the GDS, the scan table must trace every chain, and each
model's port timing must lie within a tolerance of measured terms of the
top's sign-off run. The integration guide says how to use them.
