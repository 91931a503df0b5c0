# Detailed routing and fill

source flow/settings.tcl
source flow/utilization.tcl
set_thread_count $threads
read_db $results/6_groute.odb
read_corner_views {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $wire_rc
set block [ord::get_db_block]

# Fill the rows first, with fill cells alone, because decap cells break IHP's rule M1.b
filler_placement $fill_cells
global_connect
check_placement

# Route the guides again and then in detail
set_routing_layers -signal $signal_layers($design)
foreach {layers adjustment} $layer_adjustments($design) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route
detailed_route -output_drc $results/7_route.drc.rpt -droute_end_iter 64
set antenna_nets [check_antennas]

# Count the router's violations
set violations 0
if {[file exists $results/7_route.drc.rpt]} {
  set file [open $results/7_route.drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}

# Report timing at each corner on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
save_stage 7_route
extract_parasitics -for_timing
set reports $results/7_route
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports.paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.txt
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold_fast [worst_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]
puts [format "timing: setup %.3f ns (total %.3f ns) slow, hold %.3f ns fast, %.3f ns slow" \
  $wns $tns $hold_fast $hold_slow]
puts "route: $violations violations, $antenna_nets antenna nets"

# Save the figures for the run table
set figures [design_utilization]
set file [open $reports.figures.txt w]
puts $file [format "wns_ns %.3f\ntns_ns %.3f\nhold_fast_ns %.3f\nhold_slow_ns %.3f\ndrc %d\nantenna_nets %s\nutilization_pct %.1f" \
  $wns $tns $hold_fast $hold_slow $violations $antenna_nets [expr {100.0 * [dict get $figures utilization]}]]
close $file
