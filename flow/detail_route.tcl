# Detailed routing and fill

source flow/settings.tcl
source flow/utilization.tcl
set_thread_count $threads
read_db $results/6_groute.odb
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

save_stage 7_route
puts "route: $violations violations, $antenna_nets antenna nets"

# Save the routing figures for the run table
set figures [design_utilization]
set file [open $results/7_route.figures.txt w]
puts $file [format "drc %d\nantenna_nets %s\nutilization_pct %.1f" \
  $violations $antenna_nets [expr {100.0 * [dict get $figures utilization]}]]
close $file
