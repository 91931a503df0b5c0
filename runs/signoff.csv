name,figure,value
ibe_channel,bench_echo_latency_cycles,1631
ibe_channel,bench_losses_checked,12
ibe_channel,bench_pass_cycles,523
ibe_channel,bench_pass_gap_cycles,12
ibe_channel,bench_restarts_checked,47
ibe_channel,bench_shot_rate_khz,61.04
ibe_channel,cell_area_um2,525795
ibe_channel,core_area_um2,1.10335e+06
ibe_channel,die_area_um2,1.43776e+06
ibe_channel,excepted_endpoints,0
ibe_channel,exceptions,4
ibe_channel,hold_slack_ns,0.080031
ibe_channel,period_ns,8
ibe_channel,power_mw,33.2438
ibe_channel,setup_slack_ns,0.381108
ibe_channel,synth_cells,32629
ibe_channel,timed_endpoints,21018
ibe_channel,wire_length_um,1.66007e+06
ibe_channel_eco,bench_echo_latency_cycles,1631
ibe_channel_eco,bench_losses_checked,12
ibe_channel_eco,bench_pass_cycles,523
ibe_channel_eco,bench_pass_gap_cycles,12
ibe_channel_eco,bench_restarts_checked,47
ibe_channel_eco,bench_shot_rate_khz,61.04
ibe_channel_eco,cell_area_um2,529358
ibe_channel_eco,core_area_um2,1.11005e+06
ibe_channel_eco,die_area_um2,1.44504e+06
ibe_channel_eco,excepted_endpoints,0
ibe_channel_eco,exceptions,4
ibe_channel_eco,hold_slack_ns,0.100974
ibe_channel_eco,period_ns,8
ibe_channel_eco,power_mw,36.6793
ibe_channel_eco,setup_slack_ns,0.628138
ibe_channel_eco,synth_cells,32899
ibe_channel_eco,timed_endpoints,21525
ibe_channel_eco,wire_length_um,1.60796e+06
ibe_top,bench_echo_latency_cycles,1631
ibe_top,bench_losses_checked,12
ibe_top,bench_pass_cycles,523
ibe_top,bench_pass_gap_cycles,12
ibe_top,bench_restarts_checked,47
ibe_top,bench_shot_rate_khz,61.04
ibe_top,cell_area_um2,184677
ibe_top,core_area_um2,636760
ibe_top,die_area_um2,6.7675e+06
ibe_top,excepted_endpoints,1498
ibe_top,exceptions,14
ibe_top,hold_slack_ns,0.086886
ibe_top,max_delays_ns,48
ibe_top,period_ns,8
ibe_top,power_mw,140.263
ibe_top,setup_slack_ns,0.392085
ibe_top,synth_cells,3481
ibe_top,timed_endpoints,14091
ibe_top,wire_length_um,1.26211e+06
ibe_top_eco,bench_echo_latency_cycles,1631
ibe_top_eco,bench_losses_checked,12
ibe_top_eco,bench_pass_cycles,523
ibe_top_eco,bench_pass_gap_cycles,12
ibe_top_eco,bench_restarts_checked,47
ibe_top_eco,bench_shot_rate_khz,61.04
ibe_top_eco,cell_area_um2,166165
ibe_top_eco,core_area_um2,612632
ibe_top_eco,die_area_um2,6.77559e+06
ibe_top_eco,excepted_endpoints,1484
ibe_top_eco,exceptions,14
ibe_top_eco,hold_slack_ns,0.076741
ibe_top_eco,max_delays_ns,48
ibe_top_eco,period_ns,8
ibe_top_eco,power_mw,159.091
ibe_top_eco,setup_slack_ns,0.867063
ibe_top_eco,synth_cells,4250
ibe_top_eco,timed_endpoints,14018
ibe_top_eco,wire_length_um,1.28646e+06
