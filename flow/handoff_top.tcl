# Hand-off views of the top

source flow/settings.tcl
set_thread_count 4
set step $::env(HANDOFF_STEP)

# Take the layouts from the folders that the make rules name
set results $::env(TOP_LAYOUT)
set partition_lef $::env(CHANNEL_LAYOUT)/ibe_channel.lef
set handoff $::env(HANDOFF)/$design
file mkdir $handoff

# Read the routed top from its DEF with the LEFs
read_physical
read_def $results/final.def
puts "handoff top: read $results/final.def"

# Write the abstract as the router gives it, which the next step mends
if {$step eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.abstract.lef
  puts "handoff top: $handoff/$design.abstract.lef"
  exit
}

# Read one corner's views, with the cell Liberty that sign-off reads and the partition's own view
set corner $::env(CORNER)
set mode $::env(IBE_MODE)
read_liberty $::env(CELL_LIBRARY_DIR)/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $srams($design) {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}
read_liberty $::env(CHANNEL_LAYOUT)/ibe_channel_$corner.lib

# Take the mode's constraints without their port drivers. A driver on the clock port would count
# into every arc of the view, and the integrator's own driver would then count twice.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
set sdc $handoff/${design}_${mode}_$corner.views.sdc
set file [open $sdc w]
puts -nonewline $file $constraints
close $file
puts "handoff top: $drivers set_driving_cell lines left out of $::env(SDC)"

# Read the parasitics that sign-off times at this corner, before and after the constraints, so
# that the port loads reach the nets as in sign-off
set spef $handoff/${design}_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
file delete $sdc

# Write the timing view of this mode and corner alone, where MODEL_OUT names the file: the make
# rule then fills its output arcs from sign-off's timer (flow/handoff_top_arcs.py)
set name ${design}_${mode}_$corner
set model_file [expr {[info exists ::env(MODEL_OUT)] ? $::env(MODEL_OUT) : "$handoff/$name.lib"}]
write_timing_model -library_name $name -cell_name $design $model_file
puts "handoff top: $model_file"
