# Restart ECO on the routed partition

source flow/settings.tcl
source flow/utilization.tcl
set_thread_count $threads
set start $::env(START)
set patch $::env(PATCH)
read_db $start
read_corner_views {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $wire_rc
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "eco: start $start"

# Note each start cell's master and place, and the fill cells apart
set start_master [dict create]
set start_place [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    continue
  }
  dict set start_master [$inst getName] $master
  dict set start_place [$inst getName] [$inst getLocation]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco: [dict size $start_master] start cells besides fill"

# Free the sites that fill takes, and let the router follow the edits
remove_fillers
global_route -start_incremental

# Apply the patch
set touched [dict create]
set added {}
set removed 0
set rewired 0
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}
set file [open $patch]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  set action [lindex $line 0]
  switch $action {
    net {
      odb::dbNet_create $block [lindex $line 1]
    }
    cell {
      set master [[ord::get_db] findMaster [lindex $line 2]]
      set inst [odb::dbInst_create $block $master [lindex $line 1]]
      lappend added $inst
    }
    connect {
      set inst [$block findInst [lindex $line 1]]
      set net [$block findNet [lindex $line 3]]
      [$inst findITerm [lindex $line 2]] connect $net
      touch $net
    }
    rewire {
      set inst [$block findInst [lindex $line 1]]
      set iterm [$inst findITerm [lindex $line 2]]
      if {[[$iterm getNet] getName] ne [lindex $line 3]} {
        error "eco: [lindex $line 1]/[lindex $line 2] is not on [lindex $line 3]"
      }
      touch [$iterm getNet]
      $iterm disconnect
      set net [$block findNet [lindex $line 4]]
      $iterm connect $net
      touch $net
      incr rewired
    }
    remove {
      set inst [$block findInst [lindex $line 1]]
      if {[[$inst getMaster] getName] ne [lindex $line 2]} {
        error "eco: [lindex $line 1] is no [lindex $line 2]"
      }
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    drop {
      set net [$block findNet [lindex $line 1]]
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "eco: net [lindex $line 1] still has pins"
      }
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    default {
      error "eco: unknown patch line: $line"
    }
  }
}
close $file
puts "eco: patch applied, [llength $added] cells added, $removed removed, $rewired pins rewired"

# Place each new cell at the mean of the start pins it connects to, nearest first
proc pin_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$other_inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
set waiting $added
while {[llength $waiting]} {
  set later {}
  foreach inst $waiting {
    set centre [pin_centre $inst]
    if {$centre eq {}} {
      lappend later $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $later] == [llength $waiting]} {
    error "eco: [llength $later] new cells connect to no placed cell"
  }
  set waiting $later
}

# Legalize the new cells only, with every start cell held in place
proc hold_start {held} {
  global start_status
  foreach name [dict keys $start_status] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [expr {$held ? "LOCKED" : [dict get $start_status $name]}]
    }
  }
}
hold_start 1
detailed_placement
check_placement

# Repair slew, load and timing on the touched nets alone. Every start cell and every other net
# is held, so that repair only resizes new cells and buffers touched nets.
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
foreach name [dict keys $start_status] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
hold_start 0

# Note the nets that repair made or moved, and route every touched net again
foreach inst [$block getInsts] {
  if {![dict exists $start_master [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $results/7_route.drc.rpt -droute_end_iter 64

# Repair antennas on the rerouted nets, then fill the rows again
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  global_route -start_incremental
  repair_antennas $diode_cell -ratio_margin 10
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results/7_route.drc.rpt -droute_end_iter 64
  set antenna_nets [check_antennas]
}
filler_placement $fill_cells
global_connect
check_placement

# Count what the ECO changed against the start
set cells_added 0
set cells_resized 0
set cells_moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    continue
  }
  dict set present $name 1
  if {![dict exists $start_master $name]} {
    incr cells_added
    continue
  }
  if {[dict get $start_master $name] ne $master} {
    incr cells_resized
  }
  if {[dict get $start_place $name] ne [$inst getLocation]} {
    incr cells_moved
  }
}
set cells_removed 0
foreach name [dict keys $start_master] {
  if {![dict exists $present $name]} {
    incr cells_removed
  }
}
puts [format "eco: cells added %d, removed %d, resized %d, moved %d, nets rerouted %d" \
  $cells_added $cells_removed $cells_resized $cells_moved $rerouted]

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

# Report timing at each corner on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
save_stage 7_route
extract_parasitics -for_timing
set reports $results/7_route
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports.paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.txt
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold_fast [worst_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]
puts [format "timing: setup %.3f ns (total %.3f ns) slow, hold %.3f ns fast, %.3f ns slow" \
  $wns $tns $hold_fast $hold_slow]
puts "route: $violations violations, $antenna_nets antenna nets"

# Save the figures for the run table and the ECO record
set figures [design_utilization]
set file [open $reports.figures.txt w]
puts $file [format "wns_ns %.3f\ntns_ns %.3f\nhold_fast_ns %.3f\nhold_slow_ns %.3f\ndrc %d\nantenna_nets %s\nutilization_pct %.1f" \
  $wns $tns $hold_fast $hold_slow $violations $antenna_nets [expr {100.0 * [dict get $figures utilization]}]]
puts $file [format "cells_added %d\ncells_removed %d\ncells_resized %d\ncells_moved %d\nnets_rerouted %d" \
  $cells_added $cells_removed $cells_resized $cells_moved $rerouted]
close $file
