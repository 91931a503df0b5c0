# First placement and scan chains

source flow/settings.tcl
set_thread_count $threads
read_db $results/2_power.odb
read_views slow
read_sdc $::env(SDC)
set_wire_estimates {slow}
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Place globally, timing-driven
global_placement -timing_driven -density $place_density($design)

# Group the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
      error "scan flop [$inst getName] has clocks {$clocks}, not one"
    }
    set location [$inst getLocation]
    dict lappend flops [lindex $clocks 0] \
      [list $inst [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  }
}

# Order a stretch of flops along a snake of bands, south to north or back
proc snake {flops band direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    if {$direction eq "north"} {
      set x_key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $x_key $flop]
    } else {
      set x_key [expr {$row % 2 ? $x : -$x}]
      lappend keyed [list [expr {-$row}] $x_key $flop]
    }
  }
  set ordered [lsort -real -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

# The first stages of the level's synchronizers, which must not end a chain
set sync_paths [read_sync_list $sync_list($design)]
set first_stages [sync_first_flops $block $sync_paths]
puts "scan: [dict size $first_stages] first-stage flops of [dict size $sync_paths] synchronizers"

# Split each clock's flops into stripes by x, one chain each, up the west half and down the east
set chain_band 20.0
set chains {}
foreach group $scan_chains($design) {
  set clock [lindex $group 0]
  set bits [lrange $group 1 end]
  if {![dict exists $flops $clock]} {
    error "no scan flops on clock $clock"
  }
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set count [llength $members]
  set per_chain [expr {int(ceil(double($count) / [llength $bits]))}]
  if {$per_chain > $max_chain_length} {
    error "clock $clock: $count flops need chains of $per_chain, over $max_chain_length"
  }
  set start 0
  foreach bit $bits {
    set stripe [lrange $members $start [expr {$start + $per_chain - 1}]]
    incr start $per_chain
    set half [expr {[llength $stripe] / 2}]
    set west [snake [lrange $stripe 0 [expr {$half - 1}]] $chain_band north]
    set east [snake [lrange $stripe $half end] $chain_band south]
    set order [lmap flop [concat $west $east] {lindex $flop 0}]

    # Keep the first stage of a synchronizer from ending the chain, and a flop that drives a
    # port too, whose two outputs the partition's timing view would merge into one slow arc
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set inst [lindex $order $index]
      set q_net [[$inst findITerm Q] getNet]
      set drives_port [expr {$q_net ne "NULL" && [llength [$q_net getBTerms]] > 0}]
      if {![dict exists $first_stages [$inst getName]] && !$drives_port} {
        break
      }
    }
    if {$index < 0} {
      error "chain $bit has no flop that may end it"
    }
    if {$index != $last} {
      set end [lindex $order $index]
      puts "scan: end of chain $bit moved from [[lindex $order $last] getName] to [$end getName]"
      set order [lreplace $order $index $index]
      lappend order $end
    }
    lappend chains [list $bit $clock $order]
  }
}

# Find or make the net of a port or an output pin
proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc net_of_output {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Take a net out of the netlist once nothing reads it, with the ties and buffers that drive it
proc prune {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    prune $input
  }
}

# Free a scan output port from the tie that the netlist gives it
proc release_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    prune $old
  }
  set net_name $name
  if {[$block findNet $net_name] ne "NULL"} {
    set net_name "${name}_scan"
  }
  set net [odb::dbNet_create $block $net_name]
  $bterm connect $net
  return $net
}

# Stitch each chain: scan_in to SCD, Q to the next SCD, and the last Q through a buffer to scan_out.
# The buffer stands at its port, strong and kept from resizing, because a partition's scan_out
# crosses the die at the top while the partition's own constraints load it with 20 fF only.
set scan_buffer [$db findMaster sg13g2_buf_8]
set core [$block getCoreArea]
set report [open $results/scan_chains.txt w]
foreach chain $chains {
  lassign $chain bit clock order
  set previous [net_of_port "scan_in\[$bit\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [net_of_output [$inst findITerm Q]]
  }
  set out_net [release_port "scan_out\[$bit\]"]
  set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set pin [[$block findBTerm "scan_out\[$bit\]"] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$scan_buffer getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$scan_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts $report [format "chain %d clock %s flops %d first %s last %s" \
    $bit $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts [format "scan: chain %d on %s, %d flops" $bit $clock [llength $order]]
}
close $report
global_connect

save_stage 3_scan
