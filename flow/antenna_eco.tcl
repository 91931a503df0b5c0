# Antenna, clock balance and timing ECO on the routed level

source flow/settings.tcl
source flow/utilization.tcl
set_thread_count $threads
read_db $results/7_route.odb
read_corner_views {slow fast}
read_routed {slow fast} $results/7_route
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_estimates {slow fast}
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
# and fast corners, and count the buffers that bring an early partition into line. A buffer
# delays the slow corner twice as much as the fast, so the count is the one whose worse corner
# lies nearest the spine. The tree builder's estimates of both latencies are too far off to
# balance them before routing.
set delays {}
if {$design eq "ibe_top"} {
  foreach corner {slow fast} {
    set file [open $results/7_route.clock_balance_$corner.txt]
    foreach line [split [read $file] "\n"] {
      if {[regexp "^(u_channel\\d)\\s+$corner\\s+\\S+\\s+\\S+\\s+\\S+\\s+(-?\[0-9.\]+)\$" $line -> name skew]} {
        set skews($name,$corner) $skew
      }
    }
    close $file
  }
  foreach inst [instances_of ibe_channel] {
    set name [$inst getName]
    if {![info exists skews($name,slow)] || ![info exists skews($name,fast)]} {
      puts "clock eco: no skew of $name at both corners"
      exit 1
    }
    set best 0
    set best_worst 1e9
    for {set count 0} {$count <= 8} {incr count} {
      set slow [expr {$skews($name,slow) + $count * $balance_buffer_delay(slow)}]
      set fast [expr {$skews($name,fast) + $count * $balance_buffer_delay(fast)}]
      set worst [expr {max(abs($slow), abs($fast))}]
      if {$worst < $best_worst - 1e-6} {
        set best $count
        set best_worst $worst
        set binds [expr {abs($slow) >= abs($fast) ? "slow" : "fast"}]
      }
    }
    puts [format "clock eco: %s registers %.3f ns slow and %.3f ns fast off the spine's, %d buffers, %.3f ns expected at the %s corner" \
      $name $skews($name,slow) $skews($name,fast) $best $best_worst $binds]
    if {$best > 0} {
      lappend delays $name $best
    }
  }
}

# Open the routed level for changes
remove_fillers
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Delay the clock pin of each early partition by buffers beside it, and route its clock again.
# This comes ahead of the timing repair, so that the repair sees the partitions' later launch.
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

# Repair transitions and setup on the routed wires as extracted. The estimates before routing
# missed long nets in the spine by up to 0.7 ns, more than the margin kept for them.
repair_design -slew_margin $eco_slew_margin -max_wire_length $max_wire_length
if {[info exists ::env(ECO_OPTIONS)]} {
  source $::env(ECO_OPTIONS)
}
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin

# Size up each weak driver of a net longer than 200 um into reset pins. Timing repair strings
# such drivers on the reset trees, and the router's timer reads their transitions near ideal,
# where sign-off's read 1.10 ns on one of them.
set reset_drivers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_[12]$} $master]} {
    continue
  }
  set output [lsearch -inline -all -regexp [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] {.}]
  if {[llength $output] != 1 || [[lindex $output 0] getNet] eq "NULL"} {
    continue
  }
  set net [[lindex $output 0] getNet]
  set resets 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[string match *_B [[$iterm getMTerm] getName]] && [[[$iterm getInst] getMaster] isSequential]} {
      incr resets
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$resets > 0 && $span > 200.0} {
    regsub {_[12]$} $master _4 stronger
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    incr reset_drivers
  }
}
puts "reset eco: $reset_drivers weak drivers of long reset nets sized up"

# Give an SRAM its own clock buffer where the routed tree net passes 90% of the clock pin's
# 0.595 ns transition limit. Repair leaves clock nets alone, and the pins are taken early from a
# higher level of the tree, whose routed nets can run long.
set sram_clock_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pins {}
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lappend clock_pins $pin
      foreach property {slew_max_rise slew_max_fall} {
        set slew [expr {max($slew, [get_property $pin $property])}]
      }
    }
  }
  if {$slew > 0.9 * $sram_clock_slew_limit} {
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set macro_box [$inst getBBox]
    set x [expr {[$pin_box xMin] / $dbu}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] / $dbu - $pin_side_keepout - 2 * $row_height}]
    } else {
      set y [expr {[$macro_box yMax] / $dbu + $pin_side_keepout + $row_height}]
    }
    insert_buffer -buffer_cell $balance_buffer -load_pins $clock_pins -location [list $x $y] \
      -buffer_name sram_clock_$sram_clock_buffers -net_name sram_clock_$sram_clock_buffers
    puts [format "sram clock eco: %s at %.3f ns, buffered" [$inst getName] $slew]
    incr sram_clock_buffers
  }
}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
puts "timing eco: [llength $repaired] cells added or resized"

# Hold every other placed cell, so that legalization moves only the new and resized cells
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $repaired} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Route the nets of the repaired cells again
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Put a second diode against each partition pin of the listed nets, so that the router
# joins it on the pin's own layer before the wire climbs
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

save_stage 8_antenna
puts "route: $violations violations"

# Save the routing figures for the run table
set figures [design_utilization]
set file [open $results/8_antenna.figures.txt w]
puts $file [format "drc %d\nutilization_pct %.1f" $violations [expr {100.0 * [dict get $figures utilization]}]]
close $file
