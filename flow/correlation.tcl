# Routed stage timing for comparison with sign-off

source flow/settings.tcl
set_thread_count $threads
set stage $::env(STAGE)
set corner $::env(CORNER)
read_physical
read_def $results/$stage.def
read_views $corner

# Read the parasitics ahead of the constraints, whose port budgets count from the register nearest
# the mean clock arrival
read_routed [list $corner] $results/$stage
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Write the worst slack of each check
set figures [open $::env(FIGURES) w]
puts $figures [format "setup %.4f" [worst_slack -max]]
puts $figures [format "hold %.4f" [worst_slack -min]]

# Write the worst late slack at every endpoint
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  puts $figures [format "endpoint %.4f %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  incr count
}
puts $figures done
close $figures
puts "correlation: $stage $::env(IBE_MODE) $corner, $count endpoints"
