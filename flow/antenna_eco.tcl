# Antenna and clock balance ECO on the routed level

source flow/settings.tcl
source flow/utilization.tcl
set_thread_count $threads
read_db $results/7_route.odb
read_corner_views {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $wire_rc
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the nets that the antenna check of the routed level listed
set nets {}
set file [open $results/7_route.antenna_nets.txt]
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "antenna eco: no net $name"
    exit 1
  }
  lappend nets $net
}
close $file
puts "antenna eco: [llength $nets] nets to protect"

# Read the skew of each partition's registers against the spine's on the routed level at the slow
# corner, and count the buffers that bring an early partition into line. The tree builder's
# estimates of both latencies are too far off to balance them before routing.
set delays {}
if {$design eq "ibe_top"} {
  set file [open $results/7_route.clock_balance_slow.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(u_channel\d)\s+slow\s+\S+\s+\S+\s+\S+\s+(-?[0-9.]+)$} $line -> name skew]} {
      set count [expr {int(round(-$skew / $balance_buffer_delay))}]
      puts [format "clock eco: %s registers %.3f ns off the spine's, %d buffers" $name $skew [expr {max($count, 0)}]]
      if {$count > 0} {
        lappend delays $name $count
      }
    }
  }
  close $file
}

# Hold every placed cell, so that legalization moves only the new cells
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Put a second diode against each partition pin of the listed nets, so that the router
# joins it on the pin's own layer before the wire climbs
global_route -start_incremental

# Delay the clock pin of each early partition by buffers beside it, and route its clock again
foreach {name count} $delays {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin [[$inst findITerm sample_clk] getBBox]
  set south_edge [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}]
  set x [expr {[$pin xMin] / $dbu}]
  set y [expr {$south_edge ? [$box yMin] / $dbu - $partition_keepout - 2 * $row_height : [$box yMax] / $dbu + $partition_keepout + $row_height}]
  set touched [list [[$inst findITerm sample_clk] getNet]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $balance_buffer -load_pins [list [get_pins $name/sample_clk]] -location [list $x $y] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    lappend touched [[$inst findITerm sample_clk] getNet]
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Put diodes on the listed nets
set diode_master [[ord::get_db] findMaster $diode_cell]
set added 0
foreach net $nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set south_edge [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}]
    set x [expr {[$pin xMin] / $dbu}]
    set y [expr {$south_edge ? [$box yMin] / $dbu - $partition_keepout - $row_height : [$box yMax] / $dbu + $partition_keepout}]
    set diode [odb::dbInst_create $block $diode_master "antenna_eco_diode_$added"]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {round([snap $x 0 $site_width down] * $dbu)}] \
      [expr {round([snap $y 0 $row_height down] * $dbu)}]
    $diode setPlacementStatus PLACED
    incr added
  }
  odb::dbWire_destroy [$net getWire]
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
puts "antenna eco: $added diodes added, [expr {[llength $delays] / 2}] partition clocks delayed"

# Route the touched nets again and fill the rows
global_route -end_incremental
set_routing_layers -signal $signal_layers($design)
detailed_route -output_drc $results/8_antenna.drc.rpt -droute_end_iter 64
filler_placement $fill_cells
global_connect
check_placement

# Count the router's violations
set violations 0
if {[file exists $results/8_antenna.drc.rpt]} {
  set file [open $results/8_antenna.drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}

# Report timing at each corner on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
save_stage 8_antenna
extract_parasitics -for_timing
set reports $results/8_antenna
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports.paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.txt
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold_fast [worst_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]
puts [format "timing: setup %.3f ns (total %.3f ns) slow, hold %.3f ns fast, %.3f ns slow" \
  $wns $tns $hold_fast $hold_slow]
puts "route: $violations violations"
set figures [design_utilization]
set file [open $reports.figures.txt w]
puts $file [format "wns_ns %.3f\ntns_ns %.3f\nhold_fast_ns %.3f\nhold_slow_ns %.3f\ndrc %d\nutilization_pct %.1f" \
  $wns $tns $hold_fast $hold_slow $violations [expr {100.0 * [dict get $figures utilization]}]]
close $file
