# Partition abstract

source flow/settings.tcl
set_thread_count $threads
set corner $::env(CORNER)
set stage $::env(STAGE)
read_db $results/$stage.odb
read_views $corner

# Read the routed stage's extraction ahead of the constraints, as sign-off reads them. The clock
# is timed as built from the tree on, so that the view carries the insertion delay.
if {$stage in {7_route 8_antenna}} {
  read_routed [list $corner] $results/$stage
} else {
  set_wire_estimates [list $corner]
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {$stage ne "4_place"}]
read_sdc $::env(SDC)

# Write the timing view of this corner alone
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
puts "abstract: $results/${design}_$corner.lib from $stage"

# Write the LEF once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  puts "abstract: $results/$design.lef"
}
