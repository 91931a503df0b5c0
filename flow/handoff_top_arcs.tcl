# Output arrivals of the routed top at the index points of its Liberty model's delay tables,
# in sign-off's timer, for flow/handoff_top_arcs.py. Reads the hand-off netlist, parasitics and
# SDC of one mode and corner (HANDOFF, IBE_MODE, CORNER), with the ports' drivers left out as
# the model writer leaves them out, and without derates, as the writer's tables are. POINTS
# lists each output with its clock, slews and external loads; ARCS receives, for each output,
# the latest and earliest rising and falling arrival at each slew of its clock and each load.

set ::env(DESIGN) ibe_top
source flow/settings.tcl
set mode $::env(IBE_MODE)
set corner $::env(CORNER)
set views $::env(HANDOFF)
set points_file $::env(POINTS)
set arcs_file $::env(ARCS)
set cell_library $::env(CELL_LIBRARY_DIR)/sg13g2_stdcell_$cell_corner($corner).lib
set sdc_file $views/ibe_top/ibe_top_ihp_${mode}_$corner.sdc
set netlist $views/ibe_top/ibe_top_ihp.v
set spef $views/ibe_top/ibe_top_$corner.spef
set partition_view $views/ibe_channel/ibe_channel_$corner.lib
foreach input [list $cell_library $sdc_file $netlist $spef $partition_view $points_file] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "handoff top arcs: missing or empty input $input"
  }
}

read_liberty $cell_library
foreach master $srams(ibe_top) {
  read_liberty [sram_lib $master $corner]
}
read_liberty $partition_view
read_verilog $netlist
link_design ibe_top

# The SDC without its port drivers
set file [open $sdc_file]
set text [read $file]
close $file
set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
set stripped [file rootname $arcs_file].sdc
set file [open $stripped w]
puts -nonewline $file $text
close $file
read_sdc $stripped
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts "handoff top arcs: $mode $corner, $drivers port drivers left out, derates at 1.0"

# Read the points: output, clock, slews, loads
set outputs {}
set slews {}
set file [open $points_file]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] port clock slew_list load_list
  if {[llength [get_ports -quiet $port]] != 1 || [llength [get_ports -quiet $clock]] != 1} {
    error "handoff top arcs: no port $port or clock $clock"
  }
  dict set outputs $port [list $clock [split $slew_list ,] [split $load_list ,]]
  foreach slew [split $slew_list ,] {
    dict set slews $clock $slew 1
  }
}
close $file

# For each clock and slew, step the outputs of that clock through their loads together
set file [open $arcs_file.part w]
set count 0
dict for {clock clock_slews} $slews {
  set ports [dict keys [dict filter $outputs script {port entry} {expr {[lindex $entry 0] eq $clock}}]]
  set steps 0
  foreach port $ports {
    set steps [expr {max($steps, [llength [lindex [dict get $outputs $port] 2]])}]
  }
  foreach slew [lsort -real [dict keys $clock_slews]] {
    set_input_transition $slew [get_ports $clock]
    for {set step 0} {$step < $steps} {incr step} {
      set active {}
      foreach port $ports {
        lassign [dict get $outputs $port] _ port_slews loads
        if {$step < [llength $loads] && $slew in $port_slews} {
          set_load -pin_load [lindex $loads $step] [get_ports $port]
          lappend active $port
        }
      }
      # The timer takes a port load into an annotated net only when the parasitics are read
      # after it, as the model writer and sign-off read them
      read_spef $spef
      foreach port $active {
        set load [lindex [lindex [dict get $outputs $port] 2] $step]
        foreach {side} {max min} {
          foreach edge {rise fall} {
            set paths [find_timing_paths -path_delay $side -${edge}_to [get_ports $port] \
              -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths] != 1} {
              error "handoff top arcs: no $side $edge path to $port"
            }
            set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
            puts $file [join [list $port $side $edge $slew $load [format %.6f $arrival]] \t]
            incr count
          }
        }
      }
    }
  }
}
puts $file done
close $file
file rename -force $arcs_file.part $arcs_file
puts "handoff top arcs: $count arrivals of [dict size $outputs] outputs in $arcs_file"
