# Scan enable trunk

# Run a chain of strong buffers west along the middle of the spine from the scan_en port, each
# one a tap. Every partition gets a buffer of its own beside its scan_en pin, and each top load
# hangs on the tap nearest to it, where repair_design then builds the local fanout tree. The
# trunk and the partition buffers are kept from repair, so that the late timing repair cannot
# turn them into chains of its own.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set trunk_master [$db findMaster sg13g2_buf_16]
set tap_master [$db findMaster sg13g2_buf_8]
set trunk_pitch 400.0

# Find the spine between the partition rows
set spine_ly 0.0
set spine_uy [expr {[[$block getDieArea] yMax] / $dbu}]
foreach inst [instances_of ibe_channel] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_ly [expr {max($spine_ly, [$box yMax] / $dbu)}]
  } else {
    set spine_uy [expr {min($spine_uy, [$box yMin] / $dbu)}]
  }
}
set trunk_y [snap [expr {($spine_ly + $spine_uy) / 2}] 0 $row_height down]

# Collect the loads of the port net behind the buffers that placement gave it, and remove those
proc enable_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out_net [[$inst findITerm X] getNet]
      lappend found {*}[enable_loads $out_net]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
    } else {
      lappend found $iterm
    }
  }
  return $found
}
set port_net [[$block findBTerm scan_en] getNet]
set loads [enable_loads $port_net]
set core [$block getCoreArea]
set east_x [expr {[$core xMax] / $dbu - 20.0}]
set west_x [expr {[$core xMin] / $dbu + 20.0}]

# Place the trunk buffers, each driving the next one and the buffer of its own tap
proc enable_buffer {master name input x y} {
  global dbu site_width row_height
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round([snap $x 0 $site_width down] * $dbu)}] \
    [expr {round([snap $y 0 $row_height down] * $dbu)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1

  # Join the placement guide that holds the place, which the placer keeps other cells out of
  set location [list [expr {$x * $dbu}] [expr {$y * $dbu}]]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[lindex $location 0] >= [$box xMin] && [lindex $location 0] <= [$box xMax] &&
          [lindex $location 1] >= [$box yMin] && [lindex $location 1] <= [$box yMax]} {
        [$block findGroup [$region getName]] addInst $buffer
      }
    }
  }
  return $net
}

# Find the height for a trunk buffer at x: the middle of the spine, or beside a spine SRAM there
set spine_srams [concat [instances_of $code_sram] [instances_of $fifo_sram]]
proc trunk_height {x} {
  global spine_srams spine_ly spine_uy trunk_y dbu row_height partition_keepout keepout
  foreach inst $spine_srams {
    set box [$inst getBBox]
    if {$x > [$box xMin] / $dbu - $keepout && $x < [$box xMax] / $dbu + $keepout} {
      if {[$box yMin] / $dbu > $spine_ly + $partition_keepout + 3 * $row_height} {
        return [expr {$spine_ly + $partition_keepout + $row_height}]
      }
      return [expr {$spine_uy - $partition_keepout - 3 * $row_height}]
    }
  }
  return $trunk_y
}
set taps {}
set previous $port_net
set index 0
for {set x $east_x} {$x > $west_x - $trunk_pitch / 2} {set x [expr {$x - $trunk_pitch}]} {
  set x [expr {max($x, $west_x)}]
  set y [trunk_height $x]
  set previous [enable_buffer $trunk_master scan_en_trunk_$index $previous $x $y]
  set tap [enable_buffer $tap_master scan_en_tap_$index $previous $x [expr {$y + $row_height}]]
  lappend taps [list $x $previous $tap]
  incr index
}

# Move each load to its nearest tap, a partition pin through a buffer of its own
proc nearest_tap {taps x} {
  set best [lindex $taps 0]
  foreach tap $taps {
    if {abs([lindex $tap 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $tap
    }
  }
  return $best
}
set partition_taps 0
foreach iterm $loads {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  lassign [nearest_tap $taps $x] tap_x trunk_net tap_net
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set buffer_y [expr {$y > $trunk_y ? $spine_uy - $partition_keepout - 2 * $row_height : $spine_ly + $partition_keepout + $row_height}]
    set net [enable_buffer $tap_master scan_en_tap_[[$iterm getInst] getName] $trunk_net $x $buffer_y]
    $iterm connect $net
    incr partition_taps
  } else {
    $iterm connect $tap_net
  }
}
global_connect

# Legalize the trunk and fix it in place, or repair moves its buffers towards their loads
detailed_placement
foreach inst [$block getInsts] {
  if {[string match scan_en_t* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
puts [format "scan: scan_en trunk of %d buffers at y = %.1f um, %d partition taps, %d loads" \
  [llength $taps] $trunk_y $partition_taps [llength $loads]]
