Power breakdown, release 1.4 against release 1.5
================================================

Everything below the next paragraph is the output of ``make power-breakdown``
(``flow/power_breakdown.py`` and ``flow/power_report.py``), unedited. It ran on
the sign-off outputs of release 1.5's working build at commit 37ba207
(``signoff run`` of both levels, sign-off's typical extraction, the workload
``test=workload``) against release 1.4's breakdown in runs/power_1_4, and the
column "now" is release 1.5. runs/power_1_5 holds the two JSON files of
release 1.5 that it wrote. The final DEFs of that build are byte-identical to
those of the clean ``make signoff`` of the release (runs/release_1_5.rst).

ibe_channel
-----------

Groups (mW), as sign-off's power check gives them:

==========================  ======  ======  ======
Group                       1.4     now     Change
==========================  ======  ======  ======
Total                       37.353  33.244  -11.0%
Clock network               4.522   3.596   -20.5%
Sequential                  14.569  11.748  -19.4%
Combinational               9.209   9.175   -0.4%
Macros (SRAMs, partitions)  9.053   8.725   -3.6%
Internal                    26.818  23.125  -13.8%
Switching                   10.528  10.111  -4.0%
Leakage                     0.008   0.008   -2.4%
==========================  ======  ======  ======

Units (mW): registers, logic (by the registers that it feeds), clock tree (shared by sinks), clock gates and macros:

=================  =================  =============  ==================  ===================  ==============  ======  ======  =======
Unit               registers 1.4/now  logic 1.4/now  clock tree 1.4/now  clock gates 1.4/now  macros 1.4/now  1.4     now     Change
=================  =================  =============  ==================  ===================  ==============  ======  ======  =======
correlator         4.403 / 3.413      7.387 / 7.500  1.645 / 1.032       0.002 / 0.010        0.000 / 0.000   13.436  11.955  -11.0%
sample bank        0.463 / 0.473      0.355 / 0.253  0.112 / 0.178       0.006 / 0.006        7.801 / 7.794   8.737   8.703   -0.4%
tap line           4.535 / 4.494      0.264 / 0.260  0.968 / 0.880       0.005 / 0.006        0.000 / 0.000   5.773   5.639   -2.3%
residual stage     1.768 / 1.551      0.398 / 0.453  0.516 / 0.412       0.006 / 0.016        0.000 / 0.000   2.689   2.433   -9.5%
peak unit          0.976 / 0.953      0.416 / 0.406  0.310 / 0.314       0.012 / 0.017        0.000 / 0.000   1.714   1.689   -1.4%
mask bank          0.030 / 0.032      0.078 / 0.064  0.008 / 0.053       0.007 / 0.008        1.251 / 0.931   1.375   1.088   -20.9%
input register     0.887 / 0.199      0.167 / 0.042  0.310 / 0.073       0.003 / 0.007        0.000 / 0.000   1.367   0.321   -76.5%
pass control       0.439 / 0.208      0.020 / 0.015  0.185 / 0.171       0.000 / 0.004        0.000 / 0.000   0.643   0.398   -38.1%
registers          0.442 / 0.008      0.000 / 0.000  0.181 / 0.014       0.000 / 0.002        0.000 / 0.000   0.623   0.024   -96.2%
detector           0.283 / 0.283      0.101 / 0.097  0.076 / 0.084       0.003 / 0.003        0.000 / 0.000   0.463   0.467   +0.8%
window writer      0.159 / 0.054      0.010 / 0.010  0.074 / 0.041       0.000 / 0.003        0.000 / 0.000   0.243   0.107   -56.1%
SRAM collar        0.143 / 0.040      0.012 / 0.074  0.062 / 0.126       0.000 / 0.004        0.000 / 0.000   0.217   0.244   +12.2%
gain and blanking  0.035 / 0.034      0.000 / 0.000  0.015 / 0.036       0.000 / 0.000        0.000 / 0.000   0.049   0.071   +43.6%
merger port        0.007 / 0.007      0.000 / 0.000  0.003 / 0.013       0.002 / 0.002        0.000 / 0.000   0.012   0.022   +77.9%
unloaded           0.000 / 0.000      0.000 / 0.000  0.011 / 0.083       0.000 / 0.000        0.000 / 0.000   0.011   0.083   +644.8%
=================  =================  =============  ==================  ===================  ==============  ======  ======  =======

Clock gating: registers, the share behind a gate, and the registers that load in more than 90% of cycles with data that changes in under 1% of them:

=================  =============  =============  =========  =========  ==============  ==============
Unit               Registers 1.4  Registers now  Gated 1.4  Gated now  Idle loads 1.4  Idle loads now
=================  =============  =============  =========  =========  ==============  ==============
SRAM collar        26             26             0%         73%        24 (0.129 mW)   5 (0.025 mW)
correlator         748            748            5%         98%        135 (0.725 mW)  12 (0.062 mW)
detector           188            188            100%       100%       0 (0.000 mW)    0 (0.000 mW)
gain and blanking  7              7              0%         0%         7 (0.035 mW)    7 (0.034 mW)
input register     201            161            32%        97%        132 (0.588 mW)  5 (0.026 mW)
mask bank          32             32             100%       100%       0 (0.000 mW)    0 (0.000 mW)
merger port        31             31             97%        97%        1 (0.005 mW)    1 (0.005 mW)
pass control       81             81             0%         54%        64 (0.331 mW)   20 (0.097 mW)
peak unit          317            317            89%        98%        12 (0.063 mW)   5 (0.027 mW)
registers          84             62             0%         98%        84 (0.442 mW)   1 (0.005 mW)
residual stage     429            431            90%        99%        13 (0.060 mW)   5 (0.025 mW)
sample bank        128            128            100%       100%       0 (0.000 mW)    0 (0.000 mW)
tap line           719            719            100%       100%       0 (0.000 mW)    0 (0.000 mW)
window writer      30             30             0%         100%       15 (0.075 mW)   0 (0.000 mW)
=================  =============  =============  =========  =========  ==============  ==============

Clock gates now: registers behind each and its enable duty over the workload:

=====================================  ==============  =========  ===========
Gate                                   Unit            Registers  Enable duty
=====================================  ==============  =========  ===========
u_collar.g_bank[0].u_mask_data_gate    mask bank       16         0.1753
u_collar.g_bank[0].u_sample_data_gate  sample bank     64         0.3506
u_collar.g_bank[1].u_mask_data_gate    mask bank       16         0.1636
u_collar.g_bank[1].u_sample_data_gate  sample bank     64         0.3272
u_collar.u_bus_gate                    SRAM collar     13         0.0012
u_collar.u_follow_gate                 SRAM collar     6          0.0012
u_correlator.u_code_gate               correlator      38         0.0013
u_correlator.u_count_gate              correlator      9          0.6711
u_correlator.u_lane_gate               correlator      688        0.6712
u_correlator.u_tap_line.u_line_gate    tap line        719        0.6791
u_detector.u_clock_gate                detector        188        0.2492
u_input.u_bank_gate                    input register  81         0.0017
u_input.u_sample_gate                  input register  64         0.2337
u_input.u_window_gate                  input register  11         0.2363
u_pass_control.u_longest_gate          pass control    12         0.0026
u_pass_control.u_result_gate           merger port     30         0.0023
u_pass_control.u_settings_gate         pass control    32         0.0017
u_peak_unit.g_entry[0].u_entry_gate    peak unit       31         0.0058
u_peak_unit.g_entry[1].u_entry_gate    peak unit       31         0.0082
u_peak_unit.g_entry[2].u_entry_gate    peak unit       31         0.0105
u_peak_unit.g_entry[3].u_entry_gate    peak unit       31         0.0121
u_peak_unit.u_echo_gate                peak unit       30         0.6698
u_peak_unit.u_group_gate               peak unit       157        0.6698
u_regs.u_register_gate                 registers       61         0.0013
u_residual.u_correction_gate           residual stage  152        0.4449
u_residual.u_echo_gate                 residual stage  84         0.0013
u_residual.u_pipeline_gate             residual stage  154        0.6818
u_residual.u_word_gate                 residual stage  36         0.6830
u_writer.u_writer_gate                 window writer   30         0.2514
=====================================  ==============  =========  ===========

SRAMs: enable, write and read duty, enabled cycles per shot and power:

==================================  =======  =======  ======  ======  ============  ============  ======  ======
Macro port                          MEN 1.4  MEN now  WEN     REN     Per shot 1.4  Per shot now  mW 1.4  mW now
==================================  =======  =======  ======  ======  ============  ============  ======  ======
u_collar.g_bank[0].u_mask_bank A    0.3506   0.2355   0.0602  0.9398  718           482           0.644   0.475
u_collar.g_bank[0].u_sample_bank A  0.4674   0.4674   0.1169  0.8831  957           957           3.996   3.990
u_collar.g_bank[1].u_mask_bank A    0.3272   0.2242   0.0606  0.9394  670           459           0.608   0.456
u_collar.g_bank[1].u_sample_bank A  0.4441   0.4441   0.1169  0.8831  909           909           3.805   3.804
==================================  =======  =======  ======  ======  ============  ============  ======  ======

Clock tree by level from the root: buffers, gates, sinks, sinks per driver, wire capacitance (pF, from sign-off's extraction) and power of the level's cells (mW):

===  =====  =======  =====  =====  ==========  =======  =====
Run  Level  Buffers  Gates  Sinks  Per driver  Wire pF  mW
===  =====  =======  =====  =====  ==========  =======  =====
1.4  0      0        0      1      -           0.037    0.000
1.4  1      1        0      5      5.0         0.125    0.052
1.4  2      4        1      14     2.8         0.235    0.125
1.4  3      11       3      34     2.4         0.428    0.246
1.4  4      16       10     70     2.7         0.672    0.488
1.4  5      68       2      375    5.4         1.922    0.966
1.4  6      375      0      2347   6.3         3.872    2.374
1.4  7      100      0      774    7.7         1.227    0.272
now  0      0        0      2      -           0.057    0.000
now  1      2        0      6      3.0         0.198    0.086
now  2      4        2      25     4.2         0.471    0.190
now  3      18       4      42     1.9         0.469    0.298
now  4      21       18     87     2.2         0.672    0.538
now  5      80       5      344    4.0         1.808    0.798
now  6      344      0      2403   7.0         4.017    1.555
now  7      94       0      652    6.9         1.335    0.131
===  =====  =======  =====  =====  ==========  =======  =====

ibe_top
-------

Groups (mW), as sign-off's power check gives them:

==========================  =======  =======  ======
Group                       1.4      now      Change
==========================  =======  =======  ======
Total                       162.759  140.263  -13.8%
Clock network               2.789    2.361    -15.4%
Sequential                  6.286    2.765    -56.0%
Combinational               3.851    1.743    -54.7%
Macros (SRAMs, partitions)  149.832  133.394  -11.0%
Internal                    8.288    4.877    -41.2%
Switching                   5.055    2.408    -52.4%
Leakage                     0.003    0.003    -4.8%
==========================  =======  =======  ======

Units (mW): registers, logic (by the registers that it feeds), clock tree (shared by sinks), clock gates and macros:

===============  =================  =============  ==================  ===================  =================  =======  =======  ======
Unit             registers 1.4/now  logic 1.4/now  clock tree 1.4/now  clock gates 1.4/now  macros 1.4/now     1.4      now      Change
===============  =================  =============  ==================  ===================  =================  =======  =======  ======
partitions       0.000 / 0.000      2.409 / 0.529  0.155 / 0.349       0.000 / 0.000        149.413 / 132.975  151.978  133.853  -11.9%
front-end ports  2.601 / 1.196      0.857 / 0.787  0.805 / 0.446       0.000 / 0.013        0.000 / 0.000      4.264    2.443    -42.7%
link output      1.017 / 0.058      0.007 / 0.003  0.463 / 0.086       0.000 / 0.011        0.000 / 0.000      1.487    0.157    -89.4%
echo FIFO        0.526 / 0.403      0.008 / 0.007  0.277 / 0.373       0.000 / 0.002        0.304 / 0.304      1.115    1.089    -2.4%
config decoder   0.396 / 0.181      0.429 / 0.383  0.128 / 0.129       0.000 / 0.002        0.000 / 0.000      0.953    0.694    -27.1%
top registers    0.366 / 0.162      0.003 / 0.000  0.205 / 0.165       0.000 / 0.002        0.000 / 0.000      0.573    0.329    -42.7%
shot sequencer   0.341 / 0.162      0.015 / 0.005  0.183 / 0.156       0.000 / 0.002        0.000 / 0.000      0.539    0.326    -39.6%
echo merger      0.343 / 0.190      0.006 / 0.008  0.177 / 0.225       0.007 / 0.009        0.000 / 0.000      0.533    0.433    -18.7%
BIST collar      0.250 / 0.092      0.014 / 0.010  0.138 / 0.104       0.000 / 0.002        0.000 / 0.000      0.402    0.209    -48.0%
BIST controller  0.241 / 0.247      0.000 / 0.000  0.135 / 0.176       0.000 / 0.000        0.000 / 0.000      0.376    0.423    +12.5%
code table       0.137 / 0.006      0.001 / 0.002  0.079 / 0.037       0.000 / 0.002        0.115 / 0.115      0.332    0.161    -51.4%
reset control    0.068 / 0.068      0.002 / 0.000  0.030 / 0.054       0.000 / 0.000        0.000 / 0.000      0.100    0.122    +21.3%
output ports     0.000 / 0.000      0.089 / 0.009  0.000 / 0.000       0.000 / 0.000        0.000 / 0.000      0.089    0.009    -90.2%
unloaded         0.000 / 0.000      0.010 / 0.000  0.007 / 0.016       0.000 / 0.000        0.000 / 0.000      0.017    0.016    -7.1%
===============  =================  =============  ==================  ===================  =================  =======  =======  ======

Clock gating: registers, the share behind a gate, and the registers that load in more than 90% of cycles with data that changes in under 1% of them:

===============  =============  =============  =========  =========  ==============  ==============
Unit             Registers 1.4  Registers now  Gated 1.4  Gated now  Idle loads 1.4  Idle loads now
===============  =============  =============  =========  =========  ==============  ==============
BIST collar      49             49             0%         65%        46 (0.234 mW)   17 (0.091 mW)
BIST controller  45             46             0%         0%         45 (0.241 mW)   46 (0.247 mW)
code table       32             33             0%         97%        32 (0.137 mW)   1 (0.005 mW)
config decoder   70             70             0%         59%        38 (0.156 mW)   29 (0.117 mW)
echo FIFO        125            125            0%         26%        113 (0.476 mW)  89 (0.379 mW)
echo merger      649            649            90%        95%        61 (0.309 mW)   32 (0.166 mW)
front-end ports  284            284            0%         90%        28 (0.160 mW)   28 (0.135 mW)
link output      267            267            0%         96%        265 (1.008 mW)  9 (0.036 mW)
reset control    14             14             0%         0%         14 (0.068 mW)   14 (0.068 mW)
shot sequencer   72             72             0%         56%        65 (0.298 mW)   25 (0.119 mW)
top registers    73             73             0%         56%        73 (0.366 mW)   32 (0.160 mW)
===============  =============  =============  =========  =========  ==============  ==============

Clock gates now: registers behind each and its enable duty over the workload:

===========================================  ===============  =========  ===========
Gate                                         Unit             Registers  Enable duty
===========================================  ===============  =========  ===========
u_bist_collar.u_capture_gate                 BIST collar      32         0.0000
u_code_table.u_data_gate                     code table       32         0.0005
u_config_decoder.u_held_gate                 config decoder   41         0.0045
u_echo_fifo.u_word_gate                      echo FIFO        32         0.0183
u_echo_merger.g_channel[0].u_buffer_gate     echo merger      146        0.0023
u_echo_merger.g_channel[1].u_buffer_gate     echo merger      146        0.0023
u_echo_merger.g_channel[2].u_buffer_gate     echo merger      146        0.0023
u_echo_merger.g_channel[3].u_buffer_gate     echo merger      146        0.0023
u_echo_merger.u_push_gate                    echo merger      32         0.0146
u_frontend_ports.g_channel[0].u_sample_gate  front-end ports  64         0.2338
u_frontend_ports.g_channel[1].u_sample_gate  front-end ports  64         0.2338
u_frontend_ports.g_channel[2].u_sample_gate  front-end ports  64         0.2338
u_frontend_ports.g_channel[3].u_sample_gate  front-end ports  64         0.2338
u_link_output.g_slot[0].u_high_gate          link output      32         0.0031
u_link_output.g_slot[0].u_low_gate           link output      32         0.0031
u_link_output.g_slot[1].u_high_gate          link output      32         0.0030
u_link_output.g_slot[1].u_low_gate           link output      32         0.0030
u_link_output.g_slot[2].u_high_gate          link output      32         0.0030
u_link_output.g_slot[2].u_low_gate           link output      32         0.0030
u_link_output.u_data_gate                    link output      64         0.0104
u_shot_sequencer.u_shot_gate                 shot sequencer   40         0.0017
u_top_registers.u_write_gate                 top registers    41         0.0036
===========================================  ===============  =========  ===========

SRAMs: enable, write and read duty, enabled cycles per shot and power:

====================  =======  =======  ======  ======  ============  ============  ======  ======
Macro port            MEN 1.4  MEN now  WEN     REN     Per shot 1.4  Per shot now  mW 1.4  mW now
====================  =======  =======  ======  ======  ============  ============  ======  ======
u_code_table.u_ram A  0.0034   0.0034   0.9995  0.0005  7             7             0.115   0.115
u_echo_fifo.u_ram A   0.0146   0.0146   1.0000  0.0000  30            30            0.304   0.304
u_echo_fifo.u_ram B   0.0183   0.0183   0.0000  1.0000  37            37            0.304   0.304
====================  =======  =======  ======  ======  ============  ============  ======  ======

Clock tree by level from the root: buffers, gates, sinks, sinks per driver, wire capacitance (pF, from sign-off's extraction) and power of the level's cells (mW):

===  =====  =======  =====  =====  ==========  =======  =====
Run  Level  Buffers  Gates  Sinks  Per driver  Wire pF  mW
===  =====  =======  =====  =====  ==========  =======  =====
1.4  0      0        0      2      -           0.007    0.000
1.4  1      2        0      2      1.0         0.048    0.031
1.4  2      2        0      2      1.0         0.223    0.082
1.4  3      2        0      7      3.5         0.332    0.090
1.4  4      7        0      13     1.9         0.201    0.127
1.4  5      13       0      59     4.5         0.324    0.332
1.4  6      59       0      431    7.3         0.689    0.462
1.4  7      2        0      12     6.0         0.316    0.106
1.4  8      3        4      20     2.9         0.248    0.102
1.4  9      20       0      103    5.2         0.612    0.304
1.4  10     103      0      750    7.3         2.040    1.152
1.4  11     78       0      584    7.5         0.783    0.001
now  0      0        0      2      -           0.005    0.000
now  1      2        0      2      1.0         0.106    0.038
now  2      2        0      3      1.5         0.212    0.073
now  3      3        0      8      2.7         0.193    0.057
now  4      8        0      10     1.2         0.080    0.107
now  5      9        1      16     1.6         0.185    0.110
now  6      7        8      21     1.4         0.328    0.134
now  7      21       0      66     3.1         0.880    0.194
now  8      66       0      373    5.7         1.098    0.309
now  9      22       0      94     4.3         0.261    0.191
now  10     13       6      20     1.1         0.112    0.155
now  11     16       2      24     1.3         0.326    0.091
now  12     14       5      47     2.5         0.310    0.106
now  13     47       0      234    5.0         1.261    0.243
now  14     170      0      1167   6.9         2.187    0.552
now  15     5        0      32     6.4         0.034    0.001
===  =====  =======  =====  =====  ==========  =======  =====

