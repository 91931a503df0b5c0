# Top level floorplan

source flow/settings.tcl
set_thread_count $threads

# Read the netlist with the partition abstract
read_physical
read_views slow
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_wire_estimates {slow}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Size the die from the partition outline: two columns with a channel between them, the
# spine taking what the 1.6:1 aspect leaves between the rows
set partition [$db findMaster ibe_channel]
set partition_w [expr {[$partition getWidth] / $dbu}]
set partition_h [expr {[$partition getHeight] / $dbu}]
set margin_x [snap $edge_margin 0 $site_width up]
set margin_y [snap $edge_margin 0 $row_height up]
set die_width [snap [expr {2 * $partition_w + $channel_width + 2 * $margin_x}] 0 $site_width up]
set die_height [snap [expr {$die_width / $die_aspect}] 0 0.42 up]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Read the core edges, which hold the partitions
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set spine_ly [expr {$core_ly + $partition_h}]
set spine_uy [expr {$core_uy - $partition_h}]
puts [format "outline: die %.2f x %.2f um, partitions %.2f x %.2f um, spine %.2f um high" \
  $die_width $die_height $partition_w $partition_h [expr {$spine_uy - $spine_ly}]]
if {$die_width * $die_height > $planned_die_area} {
  error [format "the die is %.3f mm2, over the planned %.3f mm2" \
    [expr {$die_width * $die_height / 1e6}] [expr {$planned_die_area / 1e6}]]
}
if {$spine_uy - $spine_ly < $minimum_spine} {
  error [format "the spine is %.2f um high, below the %.0f um that the top needs to route" \
    [expr {$spine_uy - $spine_ly}] $minimum_spine]
}
set fifo_h [expr {[[$db findMaster $fifo_sram] getHeight] / $dbu}]
if {$spine_uy - $spine_ly < $fifo_h + 2 * ($partition_keepout + $keepout)} {
  error "the spine is too low for the echo FIFO"
}

# Make routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers($design)

# Place the partitions in two rows about the spine, the south row mirrored so that every
# partition's pins face the spine
set west_x $margin_x
set east_x [snap [expr {$margin_x + $partition_w + $channel_width}] 0 $site_width down]
set north_y $spine_uy
set partitions [instances_of ibe_channel]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
# The partition's number is the first number in its instance name.
set slots [list \
  [list $west_x $north_y R0] [list $east_x $north_y R0] \
  [list $west_x $core_ly MX] [list $east_x $core_ly MX]]
foreach inst $partitions {
  regexp {(\d+)} [$inst getName] -> number
  lassign [lindex $slots $number] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Keep the top's cells a few rows off the partition edges, where their pins are
foreach inst $partitions {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([$box xMin] / $dbu - $partition_keepout, $margin_x)}] \
    [expr {max([$box yMin] / $dbu - $partition_keepout, $margin_y)}] \
    [expr {min([$box xMax] / $dbu + $partition_keepout, $die_width - $margin_x)}] \
    [expr {min([$box yMax] / $dbu + $partition_keepout, $die_height - $margin_y)}]]
}

# Keep cells out of the channel between the partition columns beside the rows, which holds
# routing and supply only. Cells there could reach the spine through its 30 um alone.
set channel_lx [expr {$west_x + $partition_w}]
create_blockage -region [list $channel_lx $spine_uy $east_x $core_uy]
create_blockage -region [list $channel_lx $core_ly $east_x $spine_ly]

# Place the code table against the north spine edge, pins facing south, at the west end of the
# stretch of u_channel0's edge that has no pins. Fewer wires cross the spine there: about 495
# over the table's span on average, against 540 when it stood against the centre.
lassign $partition_pin_span pins_start pins_end
set code_table [lindex [instances_of $code_sram] 0]
set code_w [expr {[[$code_table getMaster] getWidth] / $dbu}]
set code_h [expr {[[$code_table getMaster] getHeight] / $dbu}]
set code_x [snap [expr {$west_x + $pins_end + 4 * $keepout}] 0 $site_width up]
set code_y [snap [expr {$spine_uy - $partition_keepout - $code_h}] $core_ly $row_height down]
if {$code_x < $west_x + $pins_end + $keepout} {
  error "code table would stand in front of u_channel0's pins"
}
place_macro -macro_name [$code_table getName] -location [list $code_x $code_y] -orientation R0 -exact

# Place the echo FIFO east of u_channel3's pins against the south spine edge, flipped so that
# its pins face north, leaving the east end for the decoder and the link clock domain
set fifo [lindex [instances_of $fifo_sram] 0]
set fifo_w [expr {[[$fifo getMaster] getWidth] / $dbu}]
set fifo_x [snap [expr {$east_x + $pins_end + 4 * $keepout}] 0 $site_width up]
set fifo_y [snap [expr {$spine_ly + $partition_keepout}] $core_ly $row_height up]
if {$fifo_x + $fifo_w > $die_width - $margin_x - 60.0} {
  error "echo FIFO leaves no room at the east end"
}
place_macro -macro_name [$fifo getName] -location [list $fifo_x $fifo_y] -orientation MX -exact
foreach inst [list $code_table $fifo] {
  $inst setPlacementStatus FIRM
  keep_out $inst $keepout $pin_side_keepout
}

# Swap the flops for their scan twins before the power grid exists
source flow/scan_swap.tcl

# Hold the front-end port registers within 300 um of their pins. The placer keeps other cells
# out of a guide, so the other units are left to their connections: guides for the merger at the
# centre and the link end above the FIFO piled cells up at their edges, and global routing
# overflowed there. A guide of 150 um piled the port registers up at its east edge in the same way.
proc guide {name prefixes lx ly ux uy} {
  global dbu
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string match "$prefix*" [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts [format "guide: %s, %d cells from (%.0f, %.0f) to (%.0f, %.0f) um" $name $count $lx $ly $ux $uy]
}
set core_lx [expr {[$core xMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
guide front_end u_frontend_ports. $core_lx $spine_ly [expr {$core_lx + 300.0}] $spine_uy

# Hold the BIST collar's compare registers under the code table. Left free, the FIFO's capture
# registers followed the FIFO's pins 1.6 mm east, while the expected bit and the fail flag
# followed the code table's, so that the compare ran from the west to the east end and back over
# three long nets. The capture registers' path from the FIFO, bounded at one sample period, then
# carries the distance after the FIFO's read.
set collar_x [expr {$code_x + $code_w / 2}]
set collar_uy [expr {$code_y - $pin_side_keepout - 8.0}]
guide bist_compare {u_bist_collar.fifo_capture u_bist_collar.expect_delay u_bist_collar.read_delay u_bist_collar.fail} \
  [expr {$collar_x - 100.0}] [expr {$collar_uy - 50.0}] [expr {$collar_x + 100.0}] $collar_uy

# Remove rows under the partitions and SRAMs, and those beside a partition edge, where the
# partition's TopMetal1 leaves the rails no strap to reach
cut_rows -halo_width_x $partition_keepout -halo_width_y $partition_keepout
remove_short_rows

# Place the front-end pins on the west edge and the link and test pins on the east edge, within
# the spine less the partitions' keep-outs, with each clock at the middle of its edge. Beside the
# partition rows a pin's buffer would stand hundreds of um off in the spine.
set band_ly [expr {$spine_ly + $partition_keepout}]
set band_uy [expr {$spine_uy - $partition_keepout}]
# Keep the pin shapes, not only their centres, within the band: a pin on the band's last track
# stood 0.04 um outside it once the partition outline moved.
set pin_half_height 0.1
set pin_ly [expr {$band_ly + $pin_half_height}]
set pin_uy [expr {$band_uy - $pin_half_height}]
set west_ports [get_ports {fe_* sample_clk sample_rst_n}]
set east_ports [get_ports {echo_* cfg_* scan_* test_mode bist_* link_clk link_rst_n}]
if {[llength $west_ports] + [llength $east_ports] != [llength [$block getBTerms]]} {
  error "[llength [$block getBTerms]] ports, of which [expr {[llength $west_ports] + [llength $east_ports]}] have an edge"
}
# Count the pin slots on each edge, every second track of each pin layer within the band
set slots 0
foreach layer $pin_layers($design) {
  set grid [$block findTrackGrid [[$db getTech] findLayer $layer]]
  set tracks 0
  foreach y [$grid getGridY] {
    if {$y >= $pin_ly * $dbu && $y <= $pin_uy * $dbu} {
      incr tracks
    }
  }
  incr slots [expr {($tracks + 1) / 2}]
  puts [format "pins: %s has %d tracks from %.2f to %.2f um" $layer $tracks $pin_ly $pin_uy]
}
foreach {edge ports} [list west $west_ports east $east_ports] {
  puts [format "pins: %s edge, %d pins in %d slots (%.0f%%)" $edge [llength $ports] $slots \
    [expr {100.0 * [llength $ports] / $slots}]]
  if {[llength $ports] > $slots} {
    error "the $edge edge has [llength $ports] pins for $slots slots"
  }
}
set spine_y [snap [expr {($spine_ly + $spine_uy) / 2}] 0 0.42 down]
place_pin -pin_name sample_clk -layer $pin_layer($design) -location [list 0.4 $spine_y] \
  -pin_size {0.8 0.2} -force_to_die_boundary
place_pin -pin_name link_clk -layer $pin_layer($design) -location [list [expr {$die_width - 0.4}] $spine_y] \
  -pin_size {0.8 0.2} -force_to_die_boundary
set_io_pin_constraint -pin_names [delete_from_list $west_ports [get_ports sample_clk]] -region left:$pin_ly-$pin_uy
set_io_pin_constraint -pin_names [delete_from_list $east_ports [get_ports link_clk]] -region right:$pin_ly-$pin_uy
place_pins -hor_layers $pin_layers($design) -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

save_stage 1_floorplan
