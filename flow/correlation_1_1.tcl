# Routed stage timing as release 1.1's flow read it

# Time a routed stage with the platform's wire script, the platform's rules and the kit's cell
# Liberty, as release 1.1's stages did, so that its figures can be compared with sign-off's
source flow/settings.tcl
set_thread_count $threads
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stage $::env(STAGE)
set corner $::env(CORNER)
read_db $results/$stage.odb
read_views $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set_propagated_clock [all_clocks]

# Write the worst slack of each check and the late slack at every endpoint
set figures [open $::env(FIGURES) w]
puts $figures [format "setup %.4f" [worst_slack -max]]
puts $figures [format "hold %.4f" [worst_slack -min]]
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  puts $figures [format "endpoint %.4f %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
puts $figures done
close $figures
