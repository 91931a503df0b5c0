# Channel partition floorplan

source flow/settings.tcl
set_thread_count $threads

# Read the netlist
read_physical
read_views slow
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_wire_estimates {slow}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cell and SRAM area, each flop at its scan twin's size
set db [ord::get_db]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists scan_twin($name)]} {
    set master [$db findMaster $scan_twin($name)]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the outline. Its area follows from the planned utilization. Its width starts at the
# narrowest that holds the two sample banks side by side and grows until the spine that the
# planned aspect leaves between the rows of partitions is high enough for the top's routing.
set core_margin_x [expr {10 * $site_width}]
set core_margin_y $row_height
set core_area [expr {($cell_area * (1.0 + $tree_and_repair_share) + $sram_area) / $target_utilization}]
set margin_x [snap $edge_margin 0 $site_width up]
set margin_y [snap $edge_margin 0 $row_height up]
set sample_w [expr {[[$db findMaster $sample_sram] getWidth] / double($dbu)}]

# Find where the east bank can stand: flush with the core's east edge, moved west until neither
# edge lies under a TopMetal1 strap, where the vias from its Metal5 straps were cut short at the
# macro edge and the router flagged them
set core_lx $core_margin_x
proc under_strap {x} {
  global core_lx strap_pitch strap_width strap_offset strap_spacing
  foreach centre [list $strap_offset [expr {$strap_offset + $strap_width + $strap_spacing}]] {
    set distance [expr {abs(fmod($x - $core_lx - $centre + 1.5 * $strap_pitch, $strap_pitch) - $strap_pitch / 2)}]
    if {$distance < $strap_width / 2 + 1.0} {
      return 1
    }
  }
  return 0
}
proc east_bank {width} {
  global core_margin_x sample_w site_width core_lx
  set x [snap [expr {$width - $core_margin_x - $sample_w}] $core_lx $site_width down]
  while {[under_strap $x] || [under_strap [expr {$x + $sample_w}]]} {
    set x [expr {$x - $site_width}]
  }
  return $x
}

proc outline {width} {
  global core_margin_x core_margin_y core_area row_height margin_x margin_y channel_width site_width die_aspect
  set rows [expr {int(ceil($core_area / ($width - 2 * $core_margin_x) / $row_height))}]
  set height [expr {ceil($rows * $row_height + 2 * $core_margin_y)}]
  set top_width [snap [expr {2 * $width + $channel_width + 2 * $margin_x}] 0 $site_width up]
  set top_height [snap [expr {$top_width / $die_aspect}] 0 0.42 up]
  set top_core [expr {floor(($top_height - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
  return [list $height [expr {$top_core - 2 * $height}] $top_width $top_height]
}
set die_width [snap [expr {2 * $sample_w + $bank_gap + 2 * $core_margin_x}] 0 $site_width up]
set narrowest $die_width
lassign [outline $die_width] die_height spine top_width top_height
while {$spine < $minimum_spine || [east_bank $die_width] - $core_lx - $sample_w < $keepout} {
  set die_width [expr {$die_width + $site_width}]
  lassign [outline $die_width] die_height spine top_width top_height
}
puts [format "outline: narrowest %.2f um for the banks, %.2f um for a spine of %.2f um, top %.2f x %.2f um" \
  $narrowest $die_width $spine $top_width $top_height]
if {$top_width * $top_height > $planned_die_area} {
  error [format "the die would be %.3f mm2, over the planned %.3f mm2" \
    [expr {$top_width * $top_height / 1e6}] [expr {$planned_die_area / 1e6}]]
}
puts [format "outline: cells %.0f um2, SRAMs %.0f um2, core %.0f um2, die %.2f x %.2f um" \
  $cell_area $sram_area $core_area $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Make routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers($design)

# Find the macros by master
set sample_banks [instances_of $sample_sram]
set mask_banks [instances_of $mask_sram]
if {[llength $sample_banks] != 2 || [llength $mask_banks] != 2} {
  error "expected two sample and two mask SRAMs, found [llength $sample_banks] and [llength $mask_banks]"
}

# Read the core edges
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Place the sample banks side by side on the north edge, pins facing south
set sample_master [[lindex $sample_banks 0] getMaster]
set sample_h [expr {[$sample_master getHeight] / double($dbu)}]
set sample_y [snap [expr {$core_uy - $sample_h}] $core_ly $row_height down]
set west_x $core_lx
set east_x [east_bank $die_width]

place_macro -macro_name [[lindex $sample_banks 0] getName] -location [list $west_x $sample_y] -orientation R0 -exact
place_macro -macro_name [[lindex $sample_banks 1] getName] -location [list $east_x $sample_y] -orientation R0 -exact

# Place the mask banks in the south corners, flipped so that their pins face north
set mask_master [[lindex $mask_banks 0] getMaster]
set mask_w [expr {[$mask_master getWidth] / double($dbu)}]
set mask_east_x [snap [expr {$core_ux - $mask_w}] $core_lx $site_width down]
place_macro -macro_name [[lindex $mask_banks 0] getName] -location [list $core_lx $core_ly] -orientation MX -exact
place_macro -macro_name [[lindex $mask_banks 1] getName] -location [list $mask_east_x $core_ly] -orientation MX -exact
foreach inst [concat $sample_banks $mask_banks] {
  $inst setPlacementStatus FIRM
}

# Keep cells off the macro edges, with a narrow strip on the pin side for the read flops
foreach inst [concat $sample_banks $mask_banks] {
  keep_out $inst $keepout $pin_side_keepout
}

# Close a narrow gap between the sample banks, which the router could reach only from the south
set gap_lx [expr {$west_x + $sample_w}]
if {$east_x > $gap_lx && $east_x - $gap_lx < 100.0} {
  create_blockage -region [list $gap_lx [expr {$sample_y - $pin_side_keepout}] $east_x $core_uy]
}

# Remove rows under the macros, and the short ones between the sample banks, which no strap
# of each net would cross
cut_rows -halo_width_x $pin_side_keepout -halo_width_y $pin_side_keepout
remove_short_rows

# Place the partition pins in one group on the south edge
set pins {}
foreach base $partition_pin_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list -1 $name]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
      lappend bits [list $index $name]
    }
  }
  if {$bits eq {}} {
    error "partition pin $base is not in the netlist"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
  }
}
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "pin order names [llength $pins] of [llength [$block getBTerms]] ports"
}
lassign $partition_pin_span span_start span_end
set pitch [expr {($span_end - $span_start) / ([llength $pins] - 1)}]
set track 0.48
set index 0
foreach pin $pins {
  set x [expr {round(($span_start + $index * $pitch) / $track) * $track}]
  place_pin -pin_name $pin -layer $pin_layer($design) -location [list $x 0.4] \
    -pin_size {0.2 0.8} -force_to_die_boundary -placed_status
  incr index
}
puts [format "pins: %d on the south edge, %.2f um apart, from %.1f to %.1f um" \
  [llength $pins] $pitch $span_start $span_end]

# Swap the flops for their scan twins before the power grid exists
source flow/scan_swap.tcl

save_stage 1_floorplan
