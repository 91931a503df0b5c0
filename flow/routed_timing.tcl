# Routed stage timing with sign-off's extraction

source flow/settings.tcl
set_thread_count $threads
set stage $::env(STAGE)

# Extract the routed wires before any timing view is read
read_physical
read_def $results/$stage.def
extract_routed $results/$stage

# Time both corners on the extracted wires
read_corner_views {slow fast}
read_routed {slow fast} $results/$stage
set ::clock_tree_built 1
read_sdc $::env(SDC)
set reports $results/$stage
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports.paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.txt
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold_fast [worst_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]
puts [format "timing: setup %.3f ns (total %.3f ns) slow, hold %.3f ns fast, %.3f ns slow" \
  $wns $tns $hold_fast $hold_slow]

# Save the figures, with the mean register clock latency of each clock at the slow corner
set file [open $reports.timing.txt w]
puts $file [format "wns_ns %.3f\ntns_ns %.3f\nhold_fast_ns %.3f\nhold_slow_ns %.3f" $wns $tns $hold_fast $hold_slow]
foreach clock {sample_clk link_clk} {
  set latency [register_latency $clock]
  if {$latency ne ""} {
    puts $file [format "latency_%s_ns %.3f" $clock $latency]
    puts [format "clock: %s mean register latency %.3f ns at slow" $clock $latency]
  }
}
close $file
