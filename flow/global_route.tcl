# Global routing and antenna repair

source flow/settings.tcl
source flow/utilization.tcl
set_thread_count $threads
read_db $results/5_cts.odb
read_corner_views {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_estimates {slow fast}
set_dont_use $dont_use
set block [ord::get_db_block]

# Protect the nets that cross a partition edge
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {$design eq "ibe_top"} {
  source flow/partition_diodes.tcl
}

# Route on the grid
set_routing_layers -signal $signal_layers($design)
foreach {layers adjustment} $layer_adjustments($design) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results/6_groute.congestion.rpt

# Repair transitions, setup and hold on the routed wires, then route the moved cells again. At the
# top, the hold buffers' nets on long wires crossed 1.0 ns once routed, so their transitions are
# repaired again. At the partition that second repair rebuilt the scan enable trees 0.3 ns slower.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {$design eq "ibe_top"} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
}
detailed_placement
check_placement
global_route -congestion_report_file $results/6_groute.congestion.rpt

# Repair antennas with diodes, and route their nets again
repair_antennas $diode_cell -ratio_margin 10
global_connect
detailed_placement
check_placement
global_route -congestion_report_file $results/6_groute.congestion.rpt
set antenna_nets [check_antennas]

# Report timing at each corner
estimate_parasitics -global_routing
set reports $results/6_groute
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports.paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.txt
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold_fast [worst_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]
puts [format "timing: setup %.3f ns (total %.3f ns) slow, hold %.3f ns fast, %.3f ns slow" \
  $wns $tns $hold_fast $hold_slow]

# Save the figures for the run table
set figures [design_utilization]
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
set file [open $reports.figures.txt w]
puts $file [format "wns_ns %.3f\ntns_ns %.3f\nhold_fast_ns %.3f\nhold_slow_ns %.3f\ncells %d\ncell_area_um2 %.0f\nutilization_pct %.1f\nantenna_nets %s" \
  $wns $tns $hold_fast $hold_slow $cells [dict get $figures cell_area] [expr {100.0 * [dict get $figures utilization]}] $antenna_nets]
foreach clock {sample_clk link_clk} {
  set latency [register_latency $clock]
  if {$latency ne ""} {
    puts $file [format "latency_%s_ns %.3f" $clock $latency]
  }
}
close $file

save_stage 6_groute
