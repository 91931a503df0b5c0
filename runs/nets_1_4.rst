Release 1.4: slow nets and port distances
=========================================

Written by ``flow/net_report.py`` (``make net-report``) from the tables of ``flow/net_report.tcl``, func mode, on each level's routed DEF and sign-off's extraction:

- ibe_channel: ``build/pnr/ibe_channel/final.def``, ``build/signoff/ibe_channel/parasitics``
- ibe_top: ``build/pnr/ibe_top/final.def``, ``build/signoff/ibe_top/parasitics``

The build folder is that of release 1.4's layout (commit fcc99c3), whose final DEFs the clean make signoff of the release rebuilt byte for byte.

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
     - 38,216
     - 391
     - 4
     - 0
     - 0
     - 0.894
   * - ibe_channel
     - typ
     - 38,216
     - 1
     - 0
     - 0
     - 0
     - 0.536
   * - ibe_channel
     - fast
     - 38,216
     - 0
     - 0
     - 0
     - 0
     - 0.5 or less
   * - ibe_top
     - slow
     - 10,947
     - 500
     - 16
     - 0
     - 0
     - 0.880
   * - ibe_top
     - typ
     - 10,947
     - 2
     - 0
     - 0
     - 0
     - 0.523
   * - ibe_top
     - fast
     - 10,947
     - 0
     - 0
     - 0
     - 0
     - 0.5 or less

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
   * - ``_13440_``
     - 0.894
     - ``_43298_/Y`` (sg13g2_a22oi_1)
     - 4
     - 213
     - ``u_pass_control.pass_bank$_DFFE_PP0P_/Q`` to ``u_residual.echo_sign[14]$_SDFF_PP0_/D``
     - +2.663
   * - ``_00256_``
     - 0.824
     - ``_30114_/Y`` (sg13g2_a22oi_1)
     - 1
     - 223
     - ``u_peak_unit.g_entry[0].valid$_DFF_PP0_/Q`` to ``u_collar.g_bank[1].u_mask_bank.u_macro/A_ADDR[5]``
     - +1.586
   * - ``_07477_``
     - 0.816
     - ``_37335_/Y`` (sg13g2_xnor2_1)
     - 3
     - 215
     - ``u_correlator.g_lane[2].u_lane.carry_low_a[1]$_DFF_P_/Q`` to ``u_correlator.g_lane[2].u_lane.sum_b[10]$_DFF_P_/D``
     - +1.264
   * - ``net7274``
     - 0.764
     - ``max_length7308/X`` (sg13g2_buf_1)
     - 1
     - 426
     - ``u_input.sample[22]$_DFF_P_/Q`` to ``u_collar.g_bank[1].u_sample_bank.u_macro/A_DIN[22]``
     - +4.992
   * - ``net7243``
     - 0.734
     - ``max_length7277/X`` (sg13g2_buf_1)
     - 1
     - 399
     - ``u_input.sample[24]$_DFF_P_/Q`` to ``u_collar.g_bank[1].u_sample_bank.u_macro/A_DIN[24]``
     - +5.018
   * - ``_13434_``
     - 0.730
     - ``_43292_/Y`` (sg13g2_a22oi_1)
     - 2
     - 245
     - ``u_pass_control.pass_bank$_DFFE_PP0P_/Q`` to ``u_correlator.minus_chips[4]$_DFF_P_/D``
     - +1.685
   * - ``net9142``
     - 0.730
     - ``max_length9262/X`` (sg13g2_buf_1)
     - 1
     - 416
     - ``u_input.sample[21]$_DFF_P_/Q`` to ``u_collar.g_bank[1].u_sample_bank.u_macro/A_DIN[21]``
     - +4.883
   * - ``_08297_``
     - 0.728
     - ``_38155_/X`` (sg13g2_xor2_1)
     - 3
     - 206
     - ``u_correlator.g_lane[1].u_lane.carry_high_a[4]$_DFF_P_/Q`` to ``u_correlator.g_lane[1].u_lane.sum_b[16]$_DFF_P_/D``
     - +1.584
   * - ``_28096_``
     - 0.723
     - ``_57954_/Y`` (sg13g2_nor2b_1)
     - 8
     - 120
     - ``u_residual.echo_on[14]$_SDFF_PP0_/Q`` to ``u_residual.stage3_correction[75]$_DFF_P_/D``
     - +3.967
   * - ``net5472``
     - 0.717
     - ``max_length5472/X`` (sg13g2_buf_1)
     - 3
     - 398
     - ``u_correlator.u_tap_line.tap_sum[603]$_DFF_P_/Q`` to ``u_correlator.g_lane[5].u_lane.sum_a[0]$_DFF_P_/D``
     - +4.946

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
   * - ``net4042``
     - 0.880
     - ``max_length4042/X`` (sg13g2_buf_1)
     - 3
     - 452
     - ``-`` to ``-``
     - -
   * - ``net1818``
     - 0.827
     - ``rebuffer1818/X`` (sg13g2_buf_1)
     - 1
     - 493
     - ``u_shot_sequencer.shot_code[20]$_DFFE_PP0P_/Q`` to ``u_channel1/shot_code[20]``
     - +3.150
   * - ``net9263``
     - 0.814
     - ``max_length9265/X`` (sg13g2_buf_1)
     - 1
     - 563
     - ``u_top_registers.cfg_data[15]$_DFFE_PP0P_/Q`` to ``u_channel0/cfg_data[15]``
     - +3.819
   * - ``net4050``
     - 0.812
     - ``max_length4050/X`` (sg13g2_buf_1)
     - 1
     - 505
     - ``u_channel0/result_data[14]`` to ``u_echo_merger.g_channel[0].entries[104]$_DFF_P_/D``
     - +5.481
   * - ``net6664``
     - 0.808
     - ``max_length6666/X`` (sg13g2_buf_1)
     - 1
     - 552
     - ``u_channel3/gain[4]`` to ``u_frontend_ports.pin_gain[22]$_DFF_P_/D``
     - +1.862
   * - ``net4179``
     - 0.803
     - ``max_length4179/X`` (sg13g2_buf_1)
     - 2
     - 497
     - ``u_echo_merger.g_channel[2].entries[96]$_DFF_P_/Q`` to ``u_echo_merger.push_word[24]$_DFFE_PP_/D``
     - +4.135
   * - ``net1825``
     - 0.799
     - ``rebuffer1825/X`` (sg13g2_buf_1)
     - 3
     - 492
     - ``u_shot_sequencer.shot_code[22]$_DFFE_PP0P_/Q`` to ``u_channel1/shot_code[22]``
     - +2.872
   * - ``net1930``
     - 0.783
     - ``rebuffer1930/X`` (sg13g2_buf_1)
     - 3
     - 419
     - ``u_top_registers.cfg_data[0]$_DFFE_PP0P_/Q`` to ``u_channel0/cfg_data[0]``
     - +4.291
   * - ``net5125``
     - 0.781
     - ``max_length5125/X`` (sg13g2_buf_1)
     - 1
     - 492
     - ``u_frontend_ports.sample[76]$_DFF_P_/Q`` to ``u_channel1/in_sample[12]``
     - +3.145
   * - ``net10423``
     - 0.779
     - ``max_length10426/X`` (sg13g2_buf_1)
     - 4
     - 393
     - ``echo_ready`` to ``u_link_output.echo_data[62]$_DFFE_PP0P_/D``
     - +1.414

Top ports: pin to the furthest cell on the port's net
-----------------------------------------------------

434 signal ports. Median 34.8 um, worst 51.9 um at ``fe_sample1[46]`` (cell ``input3467``), 0 over 100 um.

- inputs: 318, median 35.8 um, worst 51.9 um, 0 over 100 um
- outputs: 116, median 33.5 um, worst 48.2 um, 0 over 100 um

