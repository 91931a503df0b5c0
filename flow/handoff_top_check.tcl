# Port timing of the top's Liberty model

set ::env(DESIGN) ibe_top
source flow/settings.tcl
set started [clock milliseconds]
set step $::env(TIMING_STEP)
set mode $::env(IBE_MODE)
set corner $::env(CORNER)
set views $::env(HANDOFF)
set model $::env(MODEL)
set references_file $::env(REFERENCES)
set figures_file $::env(FIGURES)
set cell_library $::env(CELL_LIBRARY_DIR)/sg13g2_stdcell_$cell_corner($corner).lib
set handoff_sdc $views/ibe_top/ibe_top_ihp_${mode}_$corner.sdc

# Read an SDC as one command a line
proc read_commands {sdc_file} {
  if {![file isfile $sdc_file]} {
    error "handoff top timing: missing $sdc_file"
  }
  set file [open $sdc_file]
  set text [read $file]
  close $file
  regsub -all {\\\n\s*} $text { } text
  return [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#|$)}]
}

# The reference registers of the port budgets, each clock's own
proc reference_pins {commands} {
  set pins {}
  foreach command $commands {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
        $command -> direction clock pin]} {
      dict set pins $clock $pin 1
    }
  }
  return [dict map {clock names} $pins {dict keys $names}]
}

# Write each port's worst slack, the delay next to the port on that path and its endpoint.
# Sign-off lists each endpoint's worst path only, so an input whose worst path ends where
# another path is worse shows here alone.
proc write_port_figures {figures_file} {
  set file [open $figures_file.part w]
  foreach object [get_ports *] {
    set port [get_full_name $object]
    set direction [get_property $object direction]
    if {$direction ni {input output}} {
      continue
    }
    foreach {check side} {setup max hold min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -to $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {$slack eq "INF" || abs($slack) > 1e6} {
        continue
      }
      set end [get_full_name [get_property $path endpoint]]

      # Take the wire delay on the port's net, between the port and its neighbour on the path
      set points [get_property $path points]
      if {[llength $points] < 3} {
        error "handoff top timing: a path of [llength $points] points at $port"
      }
      set pair [expr {$direction eq "input" ? [lrange $points 1 2] : [lrange $points end-1 end]}]
      set wire [expr {abs([get_property [lindex $pair 1] arrival] - [get_property [lindex $pair 0] arrival])}]
      puts $file [format "%s\t%s\t%s\t%.6f\t%.6f\t%s" $port $direction $check $slack $wire $end]
    }

    # Write an input's arrival at the cells of its net, which the model holds as one pin
    if {$direction eq "input"} {
      set net [get_nets -quiet $port]
      if {$net eq ""} {
        error "handoff top timing: no net of the name of port $port"
      }
      set early 1e9
      set late -1e9
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        foreach edge {rise fall} {
          set time [get_property $pin arrival_min_$edge]
          if {[string is double -strict $time] && abs($time) < 1e6} {
            set early [expr {min($early, $time)}]
          }
          set time [get_property $pin arrival_max_$edge]
          if {[string is double -strict $time] && abs($time) < 1e6} {
            set late [expr {max($late, $time)}]
          }
        }
      }
      if {$late > -1e6} {
        puts $file [format "arrival\t%s\t%.6f\t%.6f" $port $early $late]
      }
    }
  }
  puts $file done
  close $file
  file rename -force $figures_file.part $figures_file
  puts "handoff top timing: flat port figures in $figures_file"
}

# Read the routed top from the hand-off netlist and parasitics, with the constraints given
proc read_routed_top {sdc_file} {
  global tech_lef cell_lef srams views cell_library sram_corner corner
  set inputs [list $tech_lef $cell_lef $views/ibe_channel/ibe_channel.lef $cell_library \
    $views/ibe_channel/ibe_channel_$corner.lib $views/ibe_top/ibe_top_ihp.v $views/ibe_top/ibe_top_$corner.spef $sdc_file]
  foreach input $inputs {
    if {![file isfile $input] || [file size $input] == 0} {
      error "handoff top timing: missing or empty input $input"
    }
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $srams(ibe_top) {
    read_lef [sram_lef $master]
  }
  read_lef $views/ibe_channel/ibe_channel.lef
  read_liberty $cell_library
  foreach master $srams(ibe_top) {
    read_liberty [sram_lib $master $corner]
  }
  read_liberty $views/ibe_channel/ibe_channel_$corner.lib
  read_verilog $views/ibe_top/ibe_top_ihp.v
  link_design ibe_top
  read_sdc $sdc_file
  read_spef $views/ibe_top/ibe_top_$corner.spef
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  puts "handoff top timing: read the routed top with $sdc_file"
}

# Measure the clock arrival at the reference registers in the routed netlist. The budgets of the
# hand-off SDC count from these registers, which the model has no pins for, so the model's check
# moves each budget by the early or late arrival measured here.
if {$step eq "references"} {
  set signoff_sdc $::env(SIGNOFF_RUN)/timing/$mode/$cell_corner($corner)/effective.sdc
  if {![file isfile $signoff_sdc]} {
    error "handoff top timing: missing $signoff_sdc"
  }
  read_routed_top $handoff_sdc

  # Time the design before reading arrivals, which the timer would otherwise read from no graph
  puts [format "handoff top timing: worst setup %.4f ns, worst hold %.4f ns" [worst_slack -max] [worst_slack -min]]

  # Write the early and late rising arrival at the hand-off SDC's registers and at sign-off's
  set file [open $references_file.part w]
  foreach {source sdc_file} [list handoff $handoff_sdc signoff $signoff_sdc] {
    dict for {clock pins} [reference_pins [read_commands $sdc_file]] {
      foreach pin $pins {
        set early [get_property [get_pins $pin] arrival_min_rise]
        set late [get_property [get_pins $pin] arrival_max_rise]
        puts $file [join [list $source $clock $pin $early $late] \t]
        puts [format "handoff top timing: %s %s %s early %.4f late %.4f" $source $clock $pin $early $late]
      }
    }
  }

  # Write the clock's arrival at the cells that its port drives, which the model holds as one pin
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set early 1e9
    set late -1e9
    foreach pin [get_pins -of_objects [get_nets [get_full_name [lindex [get_property $clock sources] 0]]] -filter "direction == input"] {
      set early [expr {min($early, [get_property $pin arrival_min_rise])}]
      set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
    puts $file [join [list port $name [get_full_name [lindex [get_property $clock sources] 0]] $early $late] \t]
  }
  close $file
  file rename -force $references_file.part $references_file

  write_port_figures $figures_file
  exit
}

# Read the reference arrivals
set file [open $references_file]
set arrival {}
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] source clock pin early late
  dict set arrival $source $clock [list $pin $early $late]
}
close $file

# Read the model with the cell library, for the port drivers of the hand-off SDC
if {![file isfile $model]} {
  error "handoff top timing: missing $model"
}
read_liberty $cell_library
read_liberty $model

# Find the model's signal ports and bus widths
set cells [get_lib_cells -quiet */ibe_top]
if {[llength $cells] != 1} {
  error "handoff top timing: no cell ibe_top in $model"
}
set ports {}
set iterator [[lindex $cells 0] liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    continue
  }
  set width 0
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      $members next
      incr width
    }
    $members finish
  }
  dict set ports [$port name] [list $direction $width]
}
$iterator finish
if {[dict size $ports] < 2} {
  error "handoff top timing: no signal ports in $model"
}

# Write a wrapper that holds the model alone
set wrapper [file rootname $figures_file]_wrapper.v
set file [open $wrapper w]
puts $file "module ibe_top_wrapper ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  lassign $port direction width
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $file "  $direction $range$name;"
}
set connections [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}]
puts $file "  ibe_top u_top ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ibe_top_wrapper
puts "handoff top timing: wrapper of [dict size $ports] ports around [file tail $model]"

# Apply the hand-off SDC at the ports. A budget that counts from a reference register counts from
# that register's arrival here, its late arrival in setup and its early one in hold, at inputs and
# outputs alike, as the timer takes it in the routed netlist.
set kept 0
set moved 0
foreach command [read_commands $handoff_sdc] {
  regexp {^(\S+)} $command -> verb
  if {$verb in {create_clock set_clock_uncertainty set_propagated_clock set_load set_driving_cell set_case_analysis set_timing_derate}} {
    eval $command
    incr kept
  } elseif {$verb in {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
    if {[regexp {get_(pins|cells|nets)} $command]} {
      error "handoff top timing: an exception inside the block, which the model can't hold: $command"
    }
    eval $command
    incr kept
  } elseif {$verb in {set_input_delay set_output_delay}} {
    if {[regexp {^(set_\w+) (\S+) (.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$} $command -> verb delay head tail]} {
      if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $head -> clock] || ![regexp { -(min|max)( |$)} $head -> side]} {
        error "handoff top timing: unparsed budget: $command"
      }
      lassign [dict get $arrival handoff $clock] pin early late
      set shift [expr {$side eq "max" ? $late : $early}]
      if {$verb eq "set_output_delay"} {
        set shift [expr {-$shift}]
      }
      set command "$verb [format %.6f [expr {$delay + $shift}]] $head$tail"
      incr moved
    }
    eval $command
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
puts "handoff top timing: $kept constraints kept, $moved port budgets moved to the clock pins"


# Write the worst setup and hold slack at each port
set file [open $figures_file.part w]
set counted 0
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  foreach {check side} {setup max hold min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    puts $file [format "%s\t%s\t%s\t%.6f" $port $direction $check $slack]
    incr counted
  }
}

# Write each input's arrival and slew at the model's pin, for the check's allowance
foreach object [get_ports *] {
  if {[get_property $object direction] ne "input"} {
    continue
  }
  set port [get_full_name $object]
  set pin [get_pins u_top/$port]
  set early 1e9
  set late -1e9
  foreach edge {rise fall} {
    set time [get_property $pin arrival_min_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      set early [expr {min($early, $time)}]
    }
    set time [get_property $pin arrival_max_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      set late [expr {max($late, $time)}]
    }
  }
  if {$late > -1e6} {
    puts $file [format "arrival\t%s\t%.6f\t%.6f" $port $early $late]
  }
  set slews [lmap property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {get_property $pin $property}]
  puts $file [join [list slew $port {*}$slews] \t]
}

# Write the clock's arrival and slew at the model's clock pin, for the check's allowance
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set pin [get_pins u_top/$port]
  puts $file [join [list clock [get_name $clock] $port [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]] \t]
}
puts $file [format "seconds\t%.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $file done
close $file
file rename -force $figures_file.part $figures_file
puts "handoff top timing: $counted port slacks of $mode $corner in $figures_file"
