# Clock trees and timing repair

source flow/settings.tcl
source flow/utilization.tcl
set_thread_count $threads
read_db $results/4_place.odb
read_corner_views {slow fast}
read_sdc $::env(SDC)
set_wire_estimates {slow fast}
set_dont_use $dont_use
set block [ord::get_db_block]

# Build the trees. IHP's fanout limit of 8 holds on clock nets too, so the leaf clusters stay
# within it, and the skew is bounded so that the builder does not spend it on data paths.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Drive each of the top's clocks from a buffer beside its pin. The tree's root buffer stands among
# its sinks, 330 to 490 um from the pin, and a timing model of the block lumps the wire before it.
if {$design eq "ibe_top"} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  foreach port {sample_clk link_clk} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] < [$core xMin]} {
      set x [expr {[$core xMin] / $dbu + 2.0}]
    } else {
      set x [expr {[$core xMax] / $dbu - 8.0}]
    }
    set buffer [insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $balance_buffer \
      -location [list $x $y] -buffer_name clock_port_$port -net_name ${port}_port]
    [sta::sta_to_db_inst $buffer] setDoNotTouch 1
    if {[$box xMin] < [$core xMin]} {
      join_front_end_guide [sta::sta_to_db_inst $buffer]
    }
    puts [format "clock: %s buffered at (%.2f, %.2f) um" $port $x $y]
  }
}

# Take the SRAM clock pins early
source flow/sram_clocks.tcl

# Read the constraints again, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Repair slew and load on the new nets, then setup at the slow corner
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
detailed_placement
foreach cell [get_cells -quiet clock_port_*] {
  [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
detailed_placement

# Repair hold at both corners, with a margin for the SRAM inputs
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report timing at each corner
estimate_parasitics -placement
set reports $results/5_cts
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports.paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.txt
report_clock_skew > $reports.skew.txt
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold_fast [worst_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]
puts [format "timing: setup %.3f ns (total %.3f ns) slow, hold %.3f ns fast, %.3f ns slow" \
  $wns $tns $hold_fast $hold_slow]

# Report the mean insertion delay of each clock, which the top taps a partition clock pin by
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {slow fast} {
    puts [format "clock: %s mean arrival %.3f ns at %s" $name [mean_clock_arrival $name $corner] $corner]
  }
}

# Save the figures for the run table
set figures [design_utilization]
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
set file [open $reports.figures.txt w]
puts $file [format "wns_ns %.3f\ntns_ns %.3f\nhold_fast_ns %.3f\nhold_slow_ns %.3f\ncells %d\ncell_area_um2 %.0f\nutilization_pct %.1f" \
  $wns $tns $hold_fast $hold_slow $cells [dict get $figures cell_area] [expr {100.0 * [dict get $figures utilization]}]]
foreach clock {sample_clk link_clk} {
  set latency [register_latency $clock]
  if {$latency ne ""} {
    puts $file [format "latency_%s_ns %.3f" $clock $latency]
  }
}
close $file

save_stage 5_cts
