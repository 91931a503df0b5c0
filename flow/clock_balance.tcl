# Clock balance across the partition boundary

source flow/settings.tcl
set_thread_count $threads
set corner $::env(CORNER)
set stage $::env(STAGE)
read_physical
read_def $results/$stage.def
read_views $corner

# Time the routed clock wires with the stage's own extraction, which is sign-off's. Placement and
# global-route estimates put the partitions' registers 0.2 ns late and 0.15 ns early on the same
# layout, so only the routed layout is judged.
read_routed [list $corner] $results/$stage
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read the register latency behind the partition's clock pin from its view of this corner, as a
# table of the pin's slew. The view's max_clock_tree_path is its registers' latency, and its
# min_clock_tree_path that of its SRAMs, which it takes early.
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : [partition_lib $corner]}]
set file [open $view]
set text [read $file]
close $file
set start [string first "timing_type : max_clock_tree_path" $text]
if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
  error "clock balance: the partition view has no max_clock_tree_path"
}
if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
  error "clock balance: the partition view has no slew index in $template"
}
set slews [split $index ,]
set latencies [split $values ,]
proc view_latency {slew} {
  global slews latencies
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set x0 [lindex $slews [expr {$i - 1}]]
  set x1 [lindex $slews $i]
  set y0 [lindex $latencies [expr {$i - 1}]]
  set y1 [lindex $latencies $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Find the mean latency of the spine's sample clock registers, midway between early and late
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $master] || $master eq "ibe_channel"} {
    continue
  }
  if {"sample_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  incr count
}
if {$count == 0} {
  error "clock balance: no spine register on sample_clk"
}
set spine [expr {$total / $count}]

# Compare each partition's registers with the spine's
set limit $boundary_skew_limit
set worst 0.0
set report [open $results/$stage.clock_balance_$corner[expr {[info exists ::env(VIEW)] ? {_case} : {}}].txt w]
puts $report [format "%-10s %-6s %9s %9s %9s %9s" partition corner entry_ns inside_ns spine_ns skew_ns]
foreach inst [instances_of ibe_channel] {
  set pin [get_pins [$inst getName]/sample_clk]
  set entry [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  set inside [view_latency [get_property $pin slew_max_rise]]
  set skew [expr {$entry + $inside - $spine}]
  set worst [expr {abs($skew) > abs($worst) ? $skew : $worst}]
  puts $report [format "%-10s %-6s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $corner $entry $inside $spine $skew]
}
puts $report [format "worst %.3f ns against a limit of %.3f ns over %d spine registers" $worst $limit $count]
close $report
puts [format "clock balance: %s %s, worst partition skew %.3f ns (limit %.3f ns)" $stage $corner $worst $limit]
if {abs($worst) > $limit && ![info exists ::env(REPORT_ONLY)]} {
  error [format "clock balance: a partition's registers are %.3f ns off the spine's" $worst]
}
