numbat-ibe interface
====================

``ibe_top`` connects to the front end of the four receiver channels on its
west edge and to the link on its east edge. Configuration packets on the link
write its registers, and its echo records leave on the link. The top drives
four copies of the partition ``ibe_channel``, whose ports are given at the
end. The specification gives the function behind them.

Top-level ports
---------------

=================  =====  =====  ============  ======  ===========================================
Port               Dir    Width  Clock         Edge    Function
=================  =====  =====  ============  ======  ===========================================
``sample_clk``     in     1      \-            West    Sample clock, 125 MHz
``sample_rst_n``   in     1      async         West    Sample-domain reset, active low
``fe_sample0-3``   in     64     sample_clk    West    Eight samples a cycle, byte 0 earliest
``fe_gain0-3``     out    6      sample_clk    West    Channel gain, the ``GAIN`` register
``fe_blank``       out    4      sample_clk    West    Bit n low during channel n's window
``link_clk``       in     1      \-            East    Link clock, 100 MHz
``link_rst_n``     in     1      async         East    Link-domain reset, active low
``echo_data``      out    64     link_clk      East    Echo record
``echo_valid``     out    1      link_clk      East    ``echo_data`` holds a record
``echo_ready``     in     1      link_clk      East    The receiver takes the record
``cfg_data``       in     32     link_clk      East    Configuration packet word
``cfg_valid``      in     1      link_clk      East    ``cfg_data`` holds a word
``cfg_ready``      out    1      link_clk      East    The decoder takes the word
``scan_in``        in     20     both          East    Scan chain inputs
``scan_out``       out    20     both          East    Scan chain outputs
``scan_en``        in     1      both          East    Scan shift enable
``test_mode``      in     1      static        East    Bypasses the reset synchronizers
``bist_mode``      in     1      async         East    Memory BIST mode, synchronized
``bist_start``     in     1      async         East    A rising edge starts the test
``bist_done``      out    1      sample_clk    East    The test has ended
``bist_fail``      out    1      sample_clk    East    A read compare failed
=================  =====  =====  ============  ======  ===========================================

A transfer on ``echo`` and on ``cfg`` takes place on a rising edge of
``link_clk`` at which both valid and ready are high. ``echo_valid`` does not
wait for ``echo_ready``, and once high it stays high, with ``echo_data``
unchanged, until the transfer. Because ``cfg_ready`` is a registered output,
the sender and the decoder always agree on which words were taken.

``scan_out`` is 0 in the RTL. The chains are inserted after the floorplan.

Configuration packets
---------------------

A packet is a header word followed by ``COUNT`` data words.

=========  =======  ======================================================
Bits       Field    Meaning
=========  =======  ======================================================
31:24      OPCODE   ``0x01`` register write, ``0x02`` code table write
23:16      \-       ignored
15:8       COUNT    number of data words, 0 to 255
7:0        ADDRESS  register address or code table entry of the first word
=========  =======  ======================================================

Data word i goes to ``ADDRESS + i`` (modulo 256). With any other opcode the
data words are taken and discarded. A word to an address that the map below
does not name is discarded. Writes are performed in the order in which their
words were taken.

Registers
---------

=======  ===================  =====  ======  ===============================================
Address  Name                 Bits   Reset   Function
=======  ===================  =====  ======  ===============================================
0x00     ``CTRL``             0      0       ``RUN``: shots are started while set
0x01     ``DET_MARGIN``       7:0    48      Detector threshold above the noise floor
0x02     ``RISE_MIN``         7:0    24      Least magnitude step of a rising sample
0x03     ``WIDTH_MAX``        4:0    8       Longest foreign pulse, in cycles
0x04     ``FLOOR_INIT``       7:0    4       Noise floor at the window's start
0x05     ``MIN_CHIPS``        5:0    16      Least clean chips of a scored lag
0x06     ``SCORE_MIN``        17:0   4096    Least score of an echo
0x07     ``ERASE_THRESHOLD``  7:0    40      Residual magnitude above which a sample is erased
0x08     ``GAIN0``            5:0    32      ``fe_gain0``
0x09     ``GAIN1``            5:0    32      ``fe_gain1``
0x0A     ``GAIN2``            5:0    32      ``fe_gain2``
0x0B     ``GAIN3``            5:0    32      ``fe_gain3``
=======  ===================  =====  ======  ===============================================

Bits above a register's width are ignored. Registers 0x01 to 0x07 are common to
the four channels, and each channel holds its own copy.

When a write takes effect:

- A write reaches the sample domain at most 40 sample cycles after its
  transfer on the link.
- ``GAIN<n>`` appears at ``fe_gain<n>`` within three sample cycles of the
  write reaching the sample domain.
- The detector samples ``DET_MARGIN``, ``RISE_MIN``, ``WIDTH_MAX`` and
  ``FLOOR_INIT`` at the first cycle of each window. A write during a window
  takes effect from the next window.
- The pass control samples ``MIN_CHIPS``, ``SCORE_MIN`` and
  ``ERASE_THRESHOLD`` when pass 1 of a shot starts, and every pass of the shot
  uses those values. A write during a shot's passes takes effect from the next
  shot.
- ``CTRL.RUN`` can be cleared and set at any moment. Every shot that has
  started finishes all its passes with every record exact, and its records
  leave before any record of a later shot. The sequencer reads the bit at
  every shot boundary. A boundary at which it reads the bit clear stops the
  shots, and the next set starts shot 0, so ``SHOT`` values repeat after a
  restart. Shot 0 of a restart starts at least one shot period and one cycle
  after the last shot's start. A bit cleared and set again between two
  boundaries is never seen clear, and the numbering goes on. Only a reset
  cuts a shot short (Colliding requests). Release 1.0 required the bit to
  stay clear for two shot periods before it was set again, because its
  restart could give an even last shot's records the number 0 and wrong
  echoes (record Restart ECO).

Because a write crosses from ``link_clk`` to ``sample_clk``, you cannot tell to
the cycle when it reaches the sample domain. A write taken on the link within
40 sample cycles of a window's start or a pass 1 start may take effect at
either the shot before or the shot after.

Code table writes go to entry ``ADDRESS + i``. A code table entry is read at
the start of the shot whose number is that entry.

Echo records
------------

==========  ============  ======================================================
Bits        Field         Meaning
==========  ============  ======================================================
63:56       SHOT          Shot number
55:54       CHANNEL       Channel, 0 to 3
53:52       RANK          Place in the channel's list, 0 the strongest
51          VALID         The list held an echo at this rank
50          DROPPED       One or more shots were dropped before this one
49:48       PASSES        Passes run for this channel, 1 to 3
47:36       LAG           Lag of the echo, 0 to 4,032
35:18       SCORE         Normalized score of the echo
17:11       PASS_EXTRA    Longest pass of the shot on this channel, first read to
                          the next pass's first read, less 4,096/K cycles, or 0
                          for a single pass, counted as the difference of the
                          two reads' cycle numbers
10:6        PASS_GAP      Longest gap of the shot on this channel from a pass's
                          last read to the next pass's first read, or 0 for a
                          single pass, counted as the difference of the two
                          reads' cycle numbers
5:0         DROP_COUNT    Shots dropped since the previous shot that was sent,
                          saturating at 63
==========  ============  ======================================================

A shot gives 16 records, channel 0 first, and within a channel in rank order.
Records whose VALID is 0 have LAG and SCORE 0. DROPPED is set in every record
of a shot when DROP_COUNT is not 0.

Colliding requests
------------------

========================================================================  =========================================
Case                                                                      Outcome
========================================================================  =========================================
Code table write in the cycle of the shot's read                          The read goes first and returns the old
                                                                          code, and the write follows one cycle later
Register write during a window or a pass                                  Takes effect at the next window or shot,
                                                                          as given under Registers
Two writes to one address                                                 The later word wins
Packet word during either reset                                           Not taken, because ``cfg_ready`` is low
Register or code write taken before a reset while ``cfg_ready`` is low    Performed if it has reached the sample
                                                                          domain, else dropped, so write it again.
                                                                          A sample reset keeps the packet's
                                                                          framing, and a link reset starts it
                                                                          again at a header
Fewer than 32 FIFO words free when a shot is ready                        The whole shot is dropped and counted
Results of several partitions in one cycle                                Each partition's beats go to its own part
                                                                          of the merger's buffer, and none is lost
A newer shot's result before an older shot is whole                       The older shot is left out and not counted,
                                                                          unless the newer beats fall in the span
                                                                          given under Result beats
Sample reset during a partition's result beats                            The cut result is never written, and the
                                                                          partition's next result arrives whole
FIFO reset (either reset) during a shot's writes                          That shot is abandoned and counted, and
                                                                          the next beat is a whole record
``echo_ready`` low for many shots                                         The FIFO holds eight shots, and later
                                                                          shots are dropped and counted
``bist_mode`` rising during a shot                                        The shot is lost. Both domains are reset,
                                                                          and the FIFO is empty after ``bist_mode``
                                                                          falls
``bist_start`` while a test runs                                          Ignored
``CTRL.RUN`` cleared during a shot                                        The shot finishes and is sent
``CTRL.RUN`` cleared and set across a boundary                            Shot 0 starts when the set arrives, and
                                                                          the last shot's records are all sent
``CTRL.RUN`` written within 40 cycles of a boundary                       The write is seen at that boundary or at
                                                                          the next
Sample reset or ``bist_mode`` in a window or pass                         The shot gives no record and is not
                                                                          counted. ``CTRL.RUN`` is 0 after the reset
Either reset while the FIFO holds records                                 The records in the FIFO are lost and not
                                                                          counted
========================================================================  =========================================

Resets and the ports
--------------------

``sample_rst_n`` and ``link_rst_n`` are asserted asynchronously, must stay low
for at least 80 ns, and are released through synchronizers. While
``link_rst_n`` is low, ``echo_valid`` and ``cfg_ready`` are 0. While the sample
domain is in reset, ``cfg_ready`` is 0 from the third or fourth link edge
after ``sample_rst_n`` falls, since the reset crosses into the link domain
through a two-flop synchronizer and ``cfg_ready`` is a registered output. It
stays 0 until the sample domain's release has crossed back the same way. A
word taken in those first edges is handled by the decoder as usual, and a
register or code write in it is performed or dropped as given under Colliding
requests. ``echo_valid`` falls with ``cfg_ready``, on the third or fourth
``link_clk`` edge after ``sample_rst_n`` falls. A record taken on an earlier
edge is whole, and none leaves after it until the reset has ended. The first access after a reset
ends is handled as any other, once ``cfg_ready`` is high again.

Partition ports
---------------

The partition is clocked by ``sample_clk`` alone. Every input is registered at
the partition's edge, and every output comes from a register. Each boundary
path is therefore one register-to-register hop, with 60% of the period outside
the partition. ``shot_code``, ``shot_number``, ``cfg_address`` and ``cfg_data``
are taken in the cycle after their strobe, not with it, so the top must hold
them from one strobe to the next. The partition's assertions ``hold_shot`` and
``hold_bus`` check this in simulation.

======================  =====  =========  ==========================================
Port                    Dir    Width      Function
======================  =====  =========  ==========================================
``sample_clk``          in     1          Sample clock
``rst_n``               in     1          Functional reset from the top, held in BIST
``bist_rst_n``          in     1          Reset of the SRAM collar
``in_sample``           in     64         Eight samples a cycle from the top's port
                                          register
``shot_start``          in     1          One-cycle strobe at a shot's start
``shot_code``           in     32         Code of the starting shot
``shot_number``         in     8          Number of the starting shot
``cfg_write``           in     1          One-cycle register write strobe
``cfg_address``         in     4          Channel register address, 0x1 to 0x8
``cfg_data``            in     18         Register data
``gain``                out    6          ``GAIN`` of this channel
``blank``               out    1          Low during the window
``result_valid``        out    1          High in each of the five beats of a result
``result_data``         out    30         One beat of the result, as given below
``bist_enable``         in     1          Drives the macros' ``BIST_EN``
``bist_write``          in     1          BIST write
``bist_read``           in     1          BIST read
``bist_address``        in     9          BIST address
``bist_data``           in     1          Data background, copied to every bit
``bist_wide``           in     1          1 selects the 512-word memories
``bist_clear``          in     1          Clears the fail bit
``bist_fail``           out    1          Sticky compare failure
``scan_in``             in     4          Scan chain inputs
``scan_out``            out    4          Scan chain outputs
``scan_en``             in     1          Scan shift enable
``test_mode``           in     1          Test mode
======================  =====  =========  ==========================================

A shot's timing at the partition ports is fixed. With ``shot_start`` high in
cycle c, window word t (samples 8t to 8t + 7) is on ``in_sample`` in cycle
c + 4 + t, and ``blank`` is low in cycles c + 2 to c + 513. The top's port
registers add one cycle in each direction, so ``fe_blank[n]`` is low at the
pin in the same cycles as the window's samples are at ``fe_sample<n>``.

The top strobes ``cfg_write`` of every partition for addresses 0x01 to 0x07,
and only that of partition n, with address 0x8, for ``GAIN<n>``.

Partition pins
~~~~~~~~~~~~~~

The pins are placed in one group on the partition's south edge, in this order
from west to east, each bus from bit 0 up. The layout takes the order from
``partition_pin_order`` in the flow settings.

=====  ==========================================================================
Place  Ports
=====  ==========================================================================
1      ``in_sample``, ``shot_start``, ``shot_number``, ``shot_code``
2      ``sample_clk``
3      ``cfg_write``, ``cfg_address``, ``cfg_data``, ``rst_n``
4      ``result_valid``, ``result_data``
5      ``gain``, ``blank``
6      ``bist_rst_n``, ``bist_enable``, ``bist_write``, ``bist_read``,
       ``bist_address``, ``bist_data``, ``bist_wide``, ``bist_clear``,
       ``bist_fail``
7      ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
=====  ==========================================================================

Result beats
~~~~~~~~~~~~

A partition sends each shot's result once, in five beats on ``result_data`` in
five consecutive cycles, with ``result_valid`` high in all five and low in
every other cycle. Beat 0 is the header and beats 1 to 4 carry entries 0 to 3
of the list, the strongest first. ``result_data`` has a meaning only while
``result_valid`` is high. The top takes every beat in the cycle in which it
arrives, with no back-pressure on the partition.

====  =====  =================  ===========================================
Beat  Bits   Field              Meaning
====  =====  =================  ===========================================
0     29:26  \-                 0
0     25:22  VALID              Entry i holds an echo, entry i in bit 22 + i
0     21:14  SHOT               Shot number of the result
0     13:12  PASSES             Passes run, 1 to 3
0     11:5   PASS_EXTRA         PASS_EXTRA of the records
0     4:0    PASS_GAP           PASS_GAP of the records
1-4   29:18  LAG                Lag of entry (beat - 1)
1-4   17:0   SCORE              Score of entry (beat - 1)
====  =====  =================  ===========================================

The top uses the lag and score of an entry only when its VALID bit is set, so
a record whose VALID is 0 has LAG and SCORE 0 whatever the beat carries.

The last pass's list is final in some cycle f, and the beats are on the pins
in cycles f + 1 to f + 5. Verification can check these rules at the ports and
the FIFO:

- ``result_valid`` is high in runs of exactly five cycles, one run per shot
  and partition, and two runs are at least as far apart as the pass budgets
  allow (specification, section Result beats).
- When a result's last beat completes a shot, and the merger is idle with 32
  FIFO words free, the shot's first FIFO write is 5 cycles after that beat and
  its 32nd write 36 cycles after it.
- No beat of any partition comes between the last beat that completes a shot
  and that shot's 32nd FIFO write, so the merger's buffer never holds beats of
  two shots while it is read. The merger does not enforce this. A beat in
  that span gives corrupt records of the shot being written, or leaves it
  out, depending on the data. It cannot happen in operation, because one
  shot's results are at least 784 cycles apart at K = 8 and 1,024 at K = 4,
  against the 36 cycles of the span.
- ``result_valid`` of each partition drives the enable of the clock gate of
  that partition's part of the merger's buffer directly, without a register
  at the top's edge. That path is timed as a clock-gating check at the gate,
  not as the register-to-register hop of the other partition ports.
- A sample reset drops ``result_valid`` at once. A result that it cuts short
  is never written, and the next result of that partition arrives whole.
