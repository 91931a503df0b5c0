Memory and clock-cell map
=========================

numbat-ibe uses four kinds of SRAM and one clock-gate cell, each behind a
wrapper module with the same name and ports in ``rtl/ihp`` and
``rtl/sky130``. You select the kit by the wrapper folder that you compile,
and nothing else in the RTL changes. The IHP SG13G2 build is the product, and
the sky130 build is synthesized as the reference.

Cell map
--------

.. list-table::
   :header-rows: 1
   :widths: 14 8 22 22 34

   * - Function (wrapper)
     - Count
     - sky130 cell
     - IHP cell
     - Notes
   * - Sample bank (``ibe_sram_512x64``)
     - 8
     - two ``sky130_sram_2kbyte_1rw1r_32x512_8``, one for each 32-bit half
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - IHP data follows the rising edge by 6.48 ns at the slow corner. The
       sky130 read port 1 is unused.
   * - Mask bank (``ibe_sram_256x16``)
     - 8
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, upper 16 bits unused
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - IHP data after 5.06 ns. The sky130 read port 1 is unused.
   * - Code table (``ibe_sram_256x32``)
     - 1
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - IHP data after 5.19 ns. The sky130 read port 1 is unused.
   * - Echo FIFO (``ibe_fifo_ram_256x32``)
     - 1
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, written on port 0, read on
       port 1
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, written on port A, read on
       port B
     - IHP data after 5.32 ns. Port B runs on ``read_clk``, or on
       ``bist_clk`` in BIST.
   * - Clock gate (``ibe_clock_gate``)
     - 1 at the top, plus one per enable group in each partition
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
     - Both are latch-based gates with a scan enable, which takes
       ``scan_en``.

The IHP delays are the clock-to-output figures at ``wc_1d08V_125C`` in the
Timing Characteristics of each macro's datasheet in the PDK.

Read timing
-----------

Every memory wrapper returns read data in the cycle after the read, and only
in that cycle. You must register it at once, in a flop with no logic in
front of it, placed under the macro's pins. The IHP macros drive the data
after the rising edge and hold it until the next read. The sky130 macros drive
it after the falling edge and let it go unknown shortly after the next rising
edge, so the same flop on the next rising edge captures it with half a cycle
of margin. The sky130 SRAMs have typical Liberty views only, so sky130 timing
figures are estimates at the typical corner.

Memory BIST
-----------

The IHP macros have their own BIST pins (``A_BIST_*`` and ``B_BIST_*``) and
select them with ``BIST_EN``. The wrappers tie every bit mask to all ones and
the ``DLY`` pins to 1, as the datasheets require. A macro allows no access in
the cycle before or after ``BIST_EN`` changes, so the controller moves
``BIST_EN`` only while the functional logic is held in reset.

The sky130 macros have no BIST pins, so the sky130 wrappers place the same
selection in logic in front of port 0. This puts a multiplexer on the
address, data and enables, which took 79 cells for the 512x64 pair and 30 for
the 256x16 in trial synthesis.

The FIFO differs in one point. In BIST the IHP macro reads on port B, clocked
by ``bist_clk`` through its BIST clock pin. The sky130 wrapper has no clock
multiplexer, so it sends BIST reads through port 0, which runs on
``write_clk``, and selects port 0's data at ``read_data`` while
``bist_enable`` is high. At the top ``write_clk`` and ``bist_clk`` are both
``sample_clk``, so the results are the same, but the sky130 BIST does not
test the read path of port 1, and the sky130 wrapper leaves ``bist_clk``
unconnected.

Clock gates
-----------

Both gate cells latch the enable while the clock is low and pass the clock
while the latched enable or the scan enable is high. The IHP Liberty marks
``sg13g2_slgcp_1`` as ``dont_use``, so synthesis keeps the instances in the
wrapper but never adds one of its own, and the layout flow must allow that
cell for repair and the clock tree.
