# Top level power grid

source flow/settings.tcl
set_thread_count $threads
read_db $results/1_floorplan.odb

# Connect cell, SRAM and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre one TopMetal1 pair in the channel between the partition columns. It is the only
# TopMetal1 that joins the TopMetal2 over the partition rows to the spine's grid.
set block [ord::get_db_block]
set partitions [instances_of ibe_channel]
set channel_lx [[[lindex $partitions 0] getBBox] xMax]
set channel_ux [[[lindex $partitions 1] getBBox] xMin]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set channel_centre [expr {($channel_lx + $channel_ux) / 2 / $dbu}]
set pair_half [expr {($strap_width + $strap_spacing) / 2}]
set strap_offset [expr {fmod($channel_centre - $pair_half - [[$block getCoreArea] xMin] / $dbu + $strap_pitch, $strap_pitch)}]

# Build the core grid: rails and TopMetal1 in the spine and channel, TopMetal2 over the whole
# die as the top's supply pins, fed at its west and east ends. Each TopMetal2 strap is centred
# between two of the layer's tracks, where it takes two tracks from the signals rather than three.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset [format %.2f $strap_offset]
set core_ly [expr {[[$block getCoreArea] yMin] / $dbu}]
set top_strap_offset [expr {4.0 * ceil($core_ly / 4.0) + 4.0 - $core_ly}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [format %.2f $top_strap_offset] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the spine SRAMs' Metal4 supply pins with Metal5. Over these SRAMs the wires that pass
# the code table have only Metal5 and TopMetal2, so the pitch is twice the partition's. It still
# puts a VDD strap on the periphery pins below 38 um and on the array pins above 45 um of each
# macro, and crosses every VSS pin, which runs the full height.
define_pdn_grid -name sram -macro -cells $srams($design) -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 40.0 -offset 9.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join the partitions' TopMetal1 supply pins to the TopMetal2 straps above them
define_pdn_grid -name partition -macro -cells ibe_channel -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Check that every SRAM and partition supply pin reached the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_power
