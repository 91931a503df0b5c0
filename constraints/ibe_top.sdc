# numbat-ibe top level

# Kit and mode
set kit ihp
if {[info exists ::env(IBE_KIT)]} {
  set kit $::env(IBE_KIT)
}
set mode func
if {[info exists ::env(IBE_MODE)]} {
  set mode $::env(IBE_MODE)
}
if {$mode ni {func shift bist flow}} {
  error "ibe_top.sdc: unknown mode $mode"
}
source constraints/$kit.sdc

# Periods and setup uncertainty
if {$mode eq "shift"} {
  set sample_period 40.0
  set sample_setup 1.2
  set link_period 40.0
  set link_setup 1.2
} else {
  set sample_period 8.0
  set sample_setup 0.24
  set link_period 10.0
  set link_setup 0.30
}
set hold_uncertainty 0.05

# Sample clock
create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
set_clock_uncertainty -setup $sample_setup [get_clocks sample_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks sample_clk]

# Link clock
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup $link_setup [get_clocks link_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks link_clk]

# Mode
switch $mode {
  func {
    # Functional mode: the scan multiplexers and clock gate test enables are off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the reset synchronizers are in use.
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Scan shift: the chains are shifting.
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: the reset synchronizers are bypassed.
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift: BIST is off while the chains shift.
    set_case_analysis 0 [get_ports bist_mode]
  }
  bist {
    # Memory BIST: the scan multiplexers and clock gate test enables are off.
    set_case_analysis 0 [get_ports scan_en]
    # Memory BIST: the reset synchronizers are in use.
    set_case_analysis 0 [get_ports test_mode]
    # Memory BIST: bist_mode is held high for the whole test.
    set_case_analysis 1 [get_ports bist_mode]
  }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro $typical_only_macros {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Design rules
set_max_fanout 8 [current_design]
# Hold every transition to one eighth of the sample period, short of the cell tables' last and
# coarsest step, from 1.26 to 2.51 ns
set_max_transition 1.0 [current_design]

# Port environment
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell $port_driver -pin $port_driver_pin [all_inputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sample_outside [at_mean_arrival sample_clk]
set link_outside [at_mean_arrival link_clk]
if {$mode eq "shift"} {
  set front_end_share 0.50
  set link_share 0.50
} else {
  set front_end_share 0.65
  set link_share 0.45
}
set sample_delay [expr {0.50 * $sample_period}]
set link_delay [expr {0.50 * $link_period}]

# Front end, sample_clk
set front_end_delay [expr {$front_end_share * $sample_period}]
set front_end_inputs [get_ports {fe_sample0[*] fe_sample1[*] fe_sample2[*] fe_sample3[*]}]
set front_end_outputs [get_ports {fe_gain0[*] fe_gain1[*] fe_gain2[*] fe_gain3[*] fe_blank[*]}]
set_input_delay {*}$sample_outside -max $front_end_delay $front_end_inputs
set_input_delay {*}$sample_outside -min 0.0 $front_end_inputs
set_output_delay {*}$sample_outside -max $front_end_delay $front_end_outputs
set_output_delay {*}$sample_outside -min 0.0 $front_end_outputs

# BIST status, sample_clk
set bist_outputs [get_ports {bist_done bist_fail}]
set_output_delay {*}$sample_outside -max $sample_delay $bist_outputs
set_output_delay {*}$sample_outside -min 0.0 $bist_outputs

# Echo and configuration streams, link_clk
set stream_delay [expr {$link_share * $link_period}]
set stream_inputs [get_ports {echo_ready cfg_data[*] cfg_valid}]
set stream_outputs [get_ports {echo_data[*] echo_valid cfg_ready}]
set_input_delay {*}$link_outside -max $stream_delay $stream_inputs
set_input_delay {*}$link_outside -min 0.0 $stream_inputs
set_output_delay {*}$link_outside -max $stream_delay $stream_outputs
set_output_delay {*}$link_outside -min 0.0 $stream_outputs

# Scan chains: bits 0 to 18 on sample_clk, bit 19 on link_clk
set sample_scan_in {}
set sample_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend sample_scan_in "scan_in\[$chain\]"
  lappend sample_scan_out "scan_out\[$chain\]"
}
set sample_scan_in [get_ports $sample_scan_in]
set sample_scan_out [get_ports $sample_scan_out]
set_input_delay {*}$sample_outside -max $sample_delay $sample_scan_in
set_input_delay {*}$sample_outside -min 0.0 $sample_scan_in
set_output_delay {*}$sample_outside -max $sample_delay $sample_scan_out
set_output_delay {*}$sample_outside -min 0.0 $sample_scan_out
set_input_delay {*}$link_outside -max $link_delay [get_ports {scan_in[19]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$link_outside -max $link_delay [get_ports {scan_out[19]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[19]}]

# Test controls in the flow's own mode
if {$mode eq "flow"} {
  # Hold test_mode at 0 in the flow as in every signed-off mode but shift, because it never
  # changes while a clock runs and shift is timed in its own mode.
  set_case_analysis 0 [get_ports test_mode]

  # Leave scan_en free, so that shift paths get hold repair. It is timed on sample_clk alone,
  # because a link_clk delay of 5 ns would leave 3 ns under the crossing bound for the tree
  # across the die to the partitions. Its link_clk loads keep that bound from sample_clk. Every
  # signed-off mode but shift holds it constant, and shift runs at 40 ns, so this budget only
  # bounds the tree. It arrives at 35% of the period: at 50% the clock gates' deeper tree left
  # the bound to the link-domain scan flops 0.55 ns short.
  set_input_delay {*}$sample_outside -max [expr {0.35 * $sample_period}] [get_ports scan_en]
  set_input_delay {*}$sample_outside -min 0.0 [get_ports scan_en]
}

# Asynchronous inputs
set async_bound $sample_period
set async_inputs {sample_rst_n link_rst_n bist_start}
if {$mode in {func flow}} {
  lappend async_inputs bist_mode
}
# The resets, bist_start and bist_mode enter through two-flop synchronizers (the resets also clear
# registers directly), so only their delay to those flops is bounded, to one sample period.
set_max_delay -ignore_clock_latency $async_bound -from [get_ports $async_inputs]
# No hold check on the same asynchronous inputs, for the same reason.
set_false_path -hold -from [get_ports $async_inputs]

# Crossings between sample_clk and link_clk
set crossing_bound $sample_period
# The clocks are asynchronous. Every path between them is a Gray pointer, a toggle or held data in
# front of a synchronizer, so its delay is bounded to one sample period, whatever the clock latency.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks sample_clk] -to [get_clocks link_clk]
# The same bound from link_clk, for the configuration toggle and the read pointer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks link_clk] -to [get_clocks sample_clk]
# No hold check between the asynchronous clocks.
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks link_clk]
# No hold check between the asynchronous clocks, from link_clk.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks sample_clk]
