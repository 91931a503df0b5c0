name,figure,value
ibe_channel,bench_echo_latency_cycles,1626
ibe_channel,bench_pass_cycles,523
ibe_channel,bench_pass_gap_cycles,12
ibe_channel,bench_shot_rate_khz,61.04
ibe_channel,cell_area_um2,540704
ibe_channel,core_area_um2,1.44774e+06
ibe_channel,die_area_um2,1.46923e+06
ibe_channel,excepted_endpoints,0
ibe_channel,exceptions,4
ibe_channel,hold_slack_ns,0.112946
ibe_channel,period_ns,8
ibe_channel,power_mw,36.7937
ibe_channel,setup_slack_ns,0.651535
ibe_channel,synth_cells,33072
ibe_channel,timed_endpoints,22980
ibe_channel,wire_length_um,1.64916e+06
ibe_top,bench_echo_latency_cycles,1626
ibe_top,bench_pass_cycles,523
ibe_top,bench_pass_gap_cycles,12
ibe_top,bench_shot_rate_khz,61.04
ibe_top,cell_area_um2,177214
ibe_top,core_area_um2,6.71371e+06
ibe_top,die_area_um2,6.99866e+06
ibe_top,excepted_endpoints,1540
ibe_top,exceptions,14
ibe_top,hold_slack_ns,0.0577
ibe_top,max_delays_ns,48
ibe_top,period_ns,8
ibe_top,power_mw,159.951
ibe_top,setup_slack_ns,0.550952
ibe_top,synth_cells,4261
ibe_top,timed_endpoints,14117
ibe_top,wire_length_um,1.5386e+06
