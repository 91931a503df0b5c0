Release 1.3: slow nets and port distances
=========================================

Written by ``flow/net_report.py`` (``make net-report``) from the tables of ``flow/net_report.tcl``, func mode, on each level's routed DEF and sign-off's extraction:

- ibe_channel: ``/var/cache/numbat-ibe/before14/pnr/ibe_channel/final.def``, ``/var/cache/numbat-ibe/before14/signoff/ibe_channel/parasitics``
- ibe_top: ``/var/cache/numbat-ibe/before14/pnr/ibe_top/final.def``, ``/var/cache/numbat-ibe/before14/signoff/ibe_top/parasitics``

The folders are a copy of the build folder of release 1.3's make signoff at bbb0340, whose final DEFs are byte-identical to the release run's.

Nets by worst pin slew
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Nets
     - Over 0.5 ns
     - Over 0.75 ns
     - Over 1 ns
     - Over 1.5 ns
     - Worst slew (ns)
   * - ibe_channel
     - slow
     - 37,273
     - 738
     - 242
     - 91
     - 7
     - 1.884
   * - ibe_channel
     - typ
     - 37,273
     - 163
     - 20
     - 2
     - 0
     - 1.122
   * - ibe_channel
     - fast
     - 37,273
     - 10
     - 0
     - 0
     - 0
     - 0.670
   * - ibe_top
     - slow
     - 8,129
     - 869
     - 516
     - 257
     - 23
     - 1.786
   * - ibe_top
     - typ
     - 8,129
     - 408
     - 89
     - 10
     - 0
     - 1.276
   * - ibe_top
     - fast
     - 8,129
     - 60
     - 2
     - 1
     - 0
     - 1.014

Ten worst nets of ibe_channel, slow corner
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Slew (ns)
     - Driver
     - Loads
     - Routed (um)
     - Worst setup path through it
     - Slack (ns)
   * - ``net1877``
     - 1.884
     - ``rebuffer1877/Y`` (sg13g2_inv_1)
     - 2
     - 1,116
     - ``u_input.sample[40]$_DFF_P_/Q`` to ``u_collar.g_bank[1].u_sample_bank.u_macro/A_DIN[40]``
     - +4.459
   * - ``_29446_``
     - 1.710
     - ``_59304_/Y`` (sg13g2_o21ai_1)
     - 1
     - 453
     - ``u_collar.bist_check_expected$_DFF_PN0_/Q`` to ``u_collar.bist_fail$_DFF_PN0_/D``
     - +3.778
   * - ``net1901``
     - 1.677
     - ``rebuffer1901/Y`` (sg13g2_inv_1)
     - 2
     - 1,084
     - ``u_input.sample[49]$_DFF_P_/Q`` to ``u_collar.g_bank[1].u_sample_bank.u_macro/A_DIN[49]``
     - +5.030
   * - ``net6048``
     - 1.619
     - ``rebuffer6048/Y`` (sg13g2_inv_1)
     - 1
     - 1,162
     - ``u_pass_control.pass_number[1]$_DFFE_PP0P_/Q`` to ``u_collar.g_bank[1].u_mask_bank.u_macro/A_DIN[6]``
     - +1.137
   * - ``_10329_``
     - 1.566
     - ``_40187_/Y`` (sg13g2_inv_1)
     - 2
     - 1,108
     - ``u_input.sample[24]$_DFF_P_/Q`` to ``u_collar.g_bank[1].u_sample_bank.u_macro/A_DIN[24]``
     - +4.814
   * - ``net1068``
     - 1.566
     - ``rebuffer1068/Y`` (sg13g2_inv_1)
     - 2
     - 837
     - ``-`` to ``-``
     - -
   * - ``net2405``
     - 1.512
     - ``rebuffer2405/Y`` (sg13g2_inv_1)
     - 1
     - 1,061
     - ``u_pass_control.pass_number[1]$_DFFE_PP0P_/Q`` to ``u_collar.g_bank[1].u_mask_bank.u_macro/A_DIN[1]``
     - +1.201
   * - ``net6046``
     - 1.485
     - ``rebuffer6046/Y`` (sg13g2_inv_1)
     - 1
     - 1,165
     - ``u_pass_control.pass_number[1]$_DFFE_PP0P_/Q`` to ``u_collar.g_bank[1].u_mask_bank.u_macro/A_DIN[5]``
     - +1.257
   * - ``net1878``
     - 1.482
     - ``rebuffer1878/Y`` (sg13g2_inv_1)
     - 3
     - 1,093
     - ``u_input.sample[41]$_DFF_P_/Q`` to ``u_collar.g_bank[1].u_sample_bank.u_macro/A_DIN[41]``
     - +5.228
   * - ``net2451``
     - 1.401
     - ``rebuffer2451/Y`` (sg13g2_inv_1)
     - 1
     - 1,041
     - ``u_pass_control.pass_number[1]$_DFFE_PP0P_/Q`` to ``u_collar.g_bank[1].u_mask_bank.u_macro/A_ADDR[1]``
     - +0.910

Ten worst nets of ibe_top, slow corner
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Slew (ns)
     - Driver
     - Loads
     - Routed (um)
     - Worst setup path through it
     - Slack (ns)
   * - ``net1093``
     - 1.786
     - ``rebuffer1093/X`` (sg13g2_buf_1)
     - 2
     - 1,251
     - ``u_bist_controller.bus_address[7]$_DFF_PP0_/Q`` to ``u_channel0/bist_address[7]``
     - +2.980
   * - ``net1069``
     - 1.785
     - ``rebuffer1069/X`` (sg13g2_buf_1)
     - 2
     - 1,099
     - ``u_bist_controller.bus_address[0]$_DFF_PP0_/Q`` to ``u_channel0/bist_address[0]``
     - +3.050
   * - ``net1832``
     - 1.772
     - ``rebuffer1832/X`` (sg13g2_buf_1)
     - 3
     - 1,305
     - ``u_shot_sequencer.shot_code[31]$_DFFE_PP0P_/Q`` to ``u_channel3/shot_code[31]``
     - +3.713
   * - ``_02662_``
     - 1.754
     - ``_05224_/Y`` (sg13g2_nand4_1)
     - 2
     - 375
     - ``u_reset_control.u_link_in_sample.q$_DFF_PP0_/Q`` to ``u_top_registers.run$_DFFE_PP0P_/D``
     - +2.874
   * - ``net1784``
     - 1.675
     - ``rebuffer1784/X`` (sg13g2_buf_1)
     - 3
     - 1,155
     - ``u_shot_sequencer.shot_code[19]$_DFFE_PP0P_/Q`` to ``u_channel3/shot_code[19]``
     - +3.849
   * - ``net1553``
     - 1.662
     - ``rebuffer1553/X`` (sg13g2_buf_1)
     - 1
     - 1,187
     - ``u_frontend_ports.sample[242]$_DFF_P_/Q`` to ``u_channel3/in_sample[50]``
     - +3.135
   * - ``net3984``
     - 1.653
     - ``load_slew3984/X`` (sg13g2_buf_4)
     - 1
     - 3,271
     - ``scan_in[16]`` to ``u_frontend_ports.sample[160]$_DFF_P_/SCD``
     - +1.101
   * - ``net855``
     - 1.642
     - ``rebuffer855/X`` (sg13g2_buf_2)
     - 2
     - 2,075
     - ``u_echo_fifo.u_ram.u_macro/B_DOUT[27]`` to ``u_bist_collar.fifo_capture[27]$_DFF_P_/D``
     - +0.481
   * - ``net1804``
     - 1.641
     - ``rebuffer1804/X`` (sg13g2_buf_2)
     - 4
     - 1,730
     - ``u_shot_sequencer.shot_code[23]$_DFFE_PP0P_/Q`` to ``u_channel3/shot_code[23]``
     - +4.826
   * - ``net1861``
     - 1.632
     - ``rebuffer1861/X`` (sg13g2_buf_1)
     - 2
     - 1,072
     - ``u_shot_sequencer.shot_number[0]$_DFFE_PP0P_/Q`` to ``u_channel3/shot_number[0]``
     - +3.809

Top ports: pin to the furthest cell on the port's net
-----------------------------------------------------

434 signal ports. Median 350.4 um, worst 889.0 um at ``scan_in[2]`` (cell ``rebuffer3108``), 329 over 100 um.

- inputs: 318, median 354.9 um, worst 889.0 um, 279 over 100 um
- outputs: 116, median 74.3 um, worst 401.6 um, 50 over 100 um

