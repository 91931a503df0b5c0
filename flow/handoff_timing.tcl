# Timing of the hand-off views

set ::env(DESIGN) ibe_top
source flow/settings.tcl
set started [clock milliseconds]

# Read the views folder, mode and corner
set handoff $::env(HANDOFF)
set mode $::env(IBE_MODE)
set corner $::env(CORNER)
set figures_file $::env(FIGURES)
set signoff_run $::env(SIGNOFF_RUN)
if {[info exists ::env(CELL_LIBRARY_DIR)] && $::env(CELL_LIBRARY_DIR) ne ""} {
  set cell_library_dir $::env(CELL_LIBRARY_DIR)
}

# Check every input before the session starts
set partition_abstract $handoff/ibe_channel/ibe_channel.lef
set partition_model $handoff/ibe_channel/ibe_channel_$corner.lib
set top_netlist $handoff/ibe_top/ibe_top_ihp.v
set top_spef $handoff/ibe_top/ibe_top_$corner.spef
set top_sdc $handoff/ibe_top/ibe_top_ihp_${mode}_$corner.sdc
set cell_library $cell_library_dir/sg13g2_stdcell_$cell_corner($corner).lib
set sram_abstracts {}
set sram_models {}
foreach master $srams(ibe_top) {
  lappend sram_abstracts [sram_lef $master]
  lappend sram_models [sram_lib $master $corner]
}
set manifest_file $handoff/manifest.tsv
set report_file $signoff_run/report.json
set signoff_sdc $signoff_run/timing/$mode/$cell_corner($corner)/effective.sdc
set inputs [concat [list $tech_lef $cell_lef] $sram_abstracts [list $partition_abstract $cell_library] \
  $sram_models [list $partition_model $top_netlist $top_spef $top_sdc $manifest_file $report_file $signoff_sdc]]
foreach input $inputs {
  if {![file isfile $input] || [file size $input] == 0} {
    error "handoff timing: missing or empty input $input"
  }
}

# Read the physical and timing views of one corner
foreach abstract [concat [list $tech_lef $cell_lef] $sram_abstracts [list $partition_abstract]] {
  read_lef $abstract
}
foreach model [concat [list $cell_library] $sram_models [list $partition_model]] {
  read_liberty $model
}
read_verilog $top_netlist
link_design ibe_top
puts "handoff timing: linked [llength [get_cells *]] instances"

# Constrain the mode, then read the parasitics, so that the port loads reach the nets
read_sdc $top_sdc
read_spef $top_spef

# Time with on-chip variation, recovery, removal and clock gating checks, as sign-off does. The
# 5% derates are the SDC's own.
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Count drivers of loaded nets that the SPEF leaves without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[llength $name] != 1 || [catch {get_pins $name} driver] || [llength $driver] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
    puts "handoff timing: no parasitics on the loaded net of [get_full_name $driver]"
  }
}

# Read sign-off's figures, from a run of the layout that these views come from
set file [open $report_file]
set report [read $file]
close $file
set verdict unknown
regexp {"verdict": "([A-Z]+)"} $report -> verdict
set file [open $manifest_file]
set manifest [split [read $file] \n]
close $file
set row [lsearch -inline -glob $manifest "ibe_top/ibe_top_ihp.v\t*"]
if {![string match "*$signoff_run *of this layout*" $row]} {
  error "handoff timing: the manifest names no sign-off run in $signoff_run of the top's layout: [lindex [split $row \t] end]"
}

# Read the register that each clock's port budgets count from, in the hand-off SDC and in the SDC
# as sign-off read it. Both take the register nearest the mean clock arrival at this corner, but the
# two timers read arrivals a fraction of a picosecond apart, so near ties can fall either way.
proc reference_pins {sdc_file} {
  set file [open $sdc_file]
  set text [read $file]
  close $file
  set pins {}
  set pattern {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
  foreach {line clock pin} [regexp -all -inline -- $pattern $text] {
    dict lappend pins $clock $pin
  }
  return [dict map {clock names} $pins {lsort -unique $names}]
}
set handoff_references [reference_pins $top_sdc]
set signoff_references [reference_pins $signoff_sdc]
if {[lsort [dict keys $handoff_references]] ne [lsort [dict keys $signoff_references]]} {
  error "handoff timing: port budgets count from clocks [dict keys $handoff_references] here and [dict keys $signoff_references] in sign-off"
}

# Measure how far apart the two registers of each clock are clocked at this corner. A port path
# moves by that much, early arrivals for hold and late ones for setup.
set reference_shift 0.0
foreach clock [dict keys $handoff_references] {
  foreach ours [dict get $handoff_references $clock] {
    foreach theirs [dict get $signoff_references $clock] {
      foreach property {arrival_max_rise arrival_min_rise} {
        set shift [expr {[get_property [get_pins $ours] $property] - [get_property [get_pins $theirs] $property]}]
        set reference_shift [expr {max($reference_shift, abs($shift))}]
        puts [format "handoff timing: %s %s %s against %s, %+.4f ns" $clock $property $ours $theirs $shift]
      }
    }
  }
}

# Compare the worst setup and hold with sign-off's. The netlist, parasitics and Liberty are the ones
# that sign-off timed, so the tolerance is 1 ps, well above the rounding of figures and constraint
# values to a millionth of a nanosecond, plus the farthest shift between reference registers.
set rounding_tolerance 0.001
set tolerance [expr {$rounding_tolerance + $reference_shift}]
set figures [open $figures_file.part w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "verdict $verdict"
puts $figures "unannotated $unannotated"
puts $figures [format "tolerance %.4f rounding %.4f references %.4f" $tolerance $rounding_tolerance $reference_shift]
set faults {}
if {$unannotated} {
  lappend faults "$unannotated loaded nets without parasitics"
}
foreach {check side} {setup max hold min} {
  set key ${check}_slack_${mode}_$cell_corner($corner)_ns
  if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $report -> signed]} {
    error "handoff timing: no figure $key in $report_file"
  }

  # Take the worst slack before the path, because a later search would leave the path stale
  set slack [worst_slack -$side]
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "handoff timing: no $check path in $mode at $corner"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set difference [expr {$slack - $signed}]
  set status pass
  if {abs($difference) > $tolerance} {
    set status FAIL
    lappend faults [format "%s differs from sign-off by %.4f ns" $check $difference]
  }
  puts $figures [format "%s %.6f %.6f %+.6f %.6f %s %s %s" $check $signed $slack $difference $tolerance $status $start $end]
  report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins} -digits 4 > [file rootname $figures_file].$check.rpt
}
puts $figures [format "seconds %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $figures "done"
close $figures
file rename -force $figures_file.part $figures_file
puts "handoff timing: $mode $corner written to $figures_file"
if {[llength $faults]} {
  error "handoff timing: $mode $corner: [join $faults {, }]"
}
