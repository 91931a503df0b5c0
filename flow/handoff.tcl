# Hand-off views

source flow/settings.tcl
set_thread_count $threads
set mode $::env(IBE_MODE)
set handoff build/handoff/$design
file mkdir $handoff
read_db $results/$::env(STAGE).odb
read_views slow

# Write this mode's constraints as the tools read them
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $handoff/$design.$mode.sdc
puts "handoff: $handoff/$design.$mode.sdc"

# Extract and write the parasitics once, in the functional session
if {$mode eq "func"} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics
  write_spef $handoff/$design.spef
  puts "handoff: $handoff/$design.spef"
}
