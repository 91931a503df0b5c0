# Partition abstract

source flow/settings.tcl
set_thread_count $threads
set corner $::env(CORNER)
read_db $results/4_place.odb
read_views $corner
read_sdc $::env(SDC)
source $wire_rc
estimate_parasitics -placement

# Write the timing view of this corner alone
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
puts "abstract: $results/${design}_$corner.lib"

# Write the LEF once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  puts "abstract: $results/$design.lef"
}
