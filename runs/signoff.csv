name,figure,value
ibe_channel,bench_echo_latency_cycles,1626
ibe_channel,bench_pass_cycles,523
ibe_channel,bench_pass_gap_cycles,12
ibe_channel,bench_shot_rate_khz,61.04
ibe_channel,cell_area_um2,538672
ibe_channel,core_area_um2,1.46161e+06
ibe_channel,die_area_um2,1.48357e+06
ibe_channel,excepted_endpoints,0
ibe_channel,exceptions,4
ibe_channel,hold_slack_ns,0.115587
ibe_channel,period_ns,8
ibe_channel,power_mw,36.8493
ibe_channel,setup_slack_ns,0.549969
ibe_channel,synth_cells,33072
ibe_channel,timed_endpoints,22980
ibe_channel,wire_length_um,1.67925e+06
