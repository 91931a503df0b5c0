# Channel partition power grid

source flow/settings.tcl
set_thread_count $threads
read_db $results/1_floorplan.odb

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, its TopMetal1 straps being the partition's supply pins. The rails go
# straight up to TopMetal1, because pdngen cannot close rails under parallel Metal5 straps,
# so Metal5 is laid over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAM supply pins on Metal4 with Metal5 straps. At a 20 um pitch one pair falls
# in the 38 um stretch that carries VDD! alone.
define_pdn_grid -name sram -macro -cells $srams($design) -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every SRAM supply pin reached the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_power
