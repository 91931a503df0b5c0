# numbat-ibe channel partition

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
  error "ibe_channel.sdc: unknown mode $mode"
}
source constraints/$kit.sdc

# Period and setup uncertainty
if {$mode eq "shift"} {
  set sample_period 40.0
  set sample_setup 1.2
} else {
  set sample_period 8.0
  set sample_setup 0.24
}
set hold_uncertainty 0.05

# Sample clock
create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
set_clock_uncertainty -setup $sample_setup [get_clocks sample_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks sample_clk]

# Mode
switch $mode {
  func - bist {
    # Functional mode and memory BIST: the scan multiplexers and clock gate test enables are off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode and memory BIST: the reset retiming flop is in use.
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Scan shift: the chains are shifting.
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: the reset retiming flop is bypassed.
    set_case_analysis 1 [get_ports test_mode]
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

# Port environment, without drivers for the timing views
set_load 0.020 [all_outputs]
if {![info exists ::env(IBE_VIEWS)] || !$::env(IBE_VIEWS)} {
  set_driving_cell -lib_cell $port_driver -pin $port_driver_pin [all_inputs]
}

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sample_outside [at_mean_arrival sample_clk]

# Registered ports on both sides, 60% of the period outside
set outside_delay [expr {0.60 * $sample_period}]
set inputs [get_ports {rst_n bist_rst_n in_sample[*] shot_start shot_code[*] shot_number[*]
  cfg_write cfg_address[*] cfg_data[*] bist_enable bist_write bist_read bist_address[*] bist_data
  bist_wide bist_clear scan_in[*]}]
if {$mode eq "flow"} {
  # Hold test_mode at 0 in the flow as in every signed-off mode but shift, because it never
  # changes while the clock runs and shift is timed in its own mode.
  set_case_analysis 0 [get_ports test_mode]
  # Leave scan_en free, so that shift paths get hold repair. The top's trunk takes it across the
  # die by 60% of the period, as for the other inputs, and the partition keeps the rest for its
  # own tree, whose clock gates are clocked 0.6 ns ahead of the registers.
  set_input_delay {*}$sample_outside -max [expr {0.60 * $sample_period}] [get_ports scan_en]
  set_input_delay {*}$sample_outside -min 0.0 [get_ports scan_en]
}
set_input_delay {*}$sample_outside -max $outside_delay $inputs
set_input_delay {*}$sample_outside -min 0.0 $inputs
set_output_delay {*}$sample_outside -max $outside_delay [all_outputs]
set_output_delay {*}$sample_outside -min 0.0 [all_outputs]
