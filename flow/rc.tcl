# Wire parasitics

# The kit's extraction rules, which sign-off extracts with, and the spread that sign-off applies to
# them at the slow and fast corners. The kit gives no corner spread for its rules, so sign-off's is
# kept here.
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_capacitance_scale(slow) 1.12
set rc_capacitance_scale(typ) 1.0
set rc_capacitance_scale(fast) 0.88

# Layers whose estimates stand for signal and clock wires before routing. The kit gives no such
# choice: signals mostly route on Metal2 and Metal3, and the trees' trunks on Metal4 and Metal5.
set rc_signal_layers {Metal2 Metal3}
set rc_clock_layers {Metal4 Metal5}

# Read a technology LEF's layers as a dictionary of name to properties
proc lef_layers {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set layers {}
  set name ""
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      dict set layers $name {}
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $name} {
      set name ""
    } elseif {[regexp {^TYPE\s+(\S+)\s*;} $line -> type]} {
      dict set layers $name type $type
    } elseif {[regexp {^WIDTH\s+([0-9.eE+-]+)\s*;} $line -> width]} {
      dict set layers $name width $width
    } elseif {[regexp {^PITCH\s+([0-9.eE+-]+)} $line -> pitch]} {
      dict set layers $name pitch $pitch
    } elseif {[regexp {^RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set layers $name sheet_resistance $value
    } elseif {[regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set layers $name cut_resistance $value
    }
  }
  return $layers
}

# Read the capacitance table of one pattern from the rules, as rows of spacing, coupling and fringe
proc rules_table {text pattern} {
  set start [string first "\n$pattern\nDIST" $text]
  if {$start < 0} {
    error "rc: the extraction rules have no pattern '$pattern'"
  }
  set end [string first "END DIST" $text $start]
  set rows {}
  foreach line [lrange [split [string range $text $start $end] \n] 3 end-1] {
    if {[llength $line] == 4} {
      lappend rows [lrange $line 0 2]
    }
  }
  if {[llength $rows] < 2} {
    error "rc: the pattern '$pattern' has [llength $rows] rows"
  }
  return $rows
}

# Give a wire's capacitance per micron with one neighbour at this spacing, in pF
proc rules_capacitance {rows spacing} {
  set previous [lindex $rows 0]
  if {$spacing <= [lindex $previous 0]} {
    lassign $previous distance coupling fringe
    return [expr {$fringe + $coupling}]
  }
  foreach row [lrange $rows 1 end] {
    if {$spacing <= [lindex $row 0]} {
      lassign $previous x0 coupling0 fringe0
      lassign $row x1 coupling1 fringe1
      set share [expr {($spacing - $x0) / ($x1 - $x0)}]
      set coupling [expr {$coupling0 + $share * ($coupling1 - $coupling0)}]
      set fringe [expr {$fringe0 + $share * ($fringe1 - $fringe0)}]
      return [expr {$fringe + $coupling}]
    }
    set previous $row
  }
  lassign $previous distance coupling fringe
  return [expr {$fringe + $coupling}]
}

# Work out each routing layer's and cut's figures from the kit's files. A layer's resistance is
# the higher of the LEF's sheet resistance over its width and the rules' own. Its capacitance is
# the rules' for a wire of minimum width over the layer below, with a neighbour on the next track
# at one side only. The kit gives no track occupancy. With a neighbour on both sides, the trees
# of both levels grew three to six levels deeper than release 1.1's, the partition's by 0.4 ns.
# Cuts take the LEF's resistance, as sign-off does.
proc kit_rc {} {
  global tech_lef rc_rules
  set lef [lef_layers $tech_lef]
  set file [open $rc_rules]
  set rules [read $file]
  close $file
  set figures {}
  set number 0
  foreach name [dict keys $lef] {
    set properties [dict get $lef $name]
    if {![dict exists $properties type]} {
      continue
    }
    set type [dict get $properties type]
    if {$type eq "CUT" && [dict exists $properties cut_resistance]} {
      dict set figures $name [list cut [dict get $properties cut_resistance]]
    } elseif {$type eq "ROUTING"} {
      incr number
      foreach key {width pitch sheet_resistance} {
        if {![dict exists $properties $key]} {
          error "rc: the LEF gives layer $name no $key"
        }
      }
      set width [dict get $properties width]
      set spacing [expr {[dict get $properties pitch] - $width}]
      set below [expr {$number - 1}]
      set rows [rules_table $rules "Metal $number OVER $below"]
      set capacitance [rules_capacitance $rows $spacing]
      if {![regexp "\nMetal $number RESOVER 0\nDIST count \\d+ width \\S+\n(\[^\n\]+)" $rules -> row]} {
        error "rc: the extraction rules give layer $name ($number) no resistance"
      }
      set resistance [expr {max([dict get $properties sheet_resistance] / $width, 1000.0 * [lindex $row 3])}]
      dict set figures $name [list routing $resistance $capacitance]
    }
  }
  return $figures
}

# Set the estimates of every corner of the session, in kohm and pF per micron and kohm per cut
proc set_wire_estimates {corners} {
  global rc_capacitance_scale rc_signal_layers rc_clock_layers
  set figures [kit_rc]
  foreach corner $corners {
    set scale $rc_capacitance_scale($corner)
    dict for {name values} $figures {
      if {[lindex $values 0] eq "cut"} {
        set_layer_rc -via $name -resistance [expr {[lindex $values 1] / 1000.0}] -corner $corner
      } else {
        lassign $values kind resistance capacitance
        set_layer_rc -layer $name -resistance [expr {$resistance / 1000.0}] \
          -capacitance [expr {$capacitance * $scale}] -corner $corner
      }
    }
    set_wire_rc -signal -layers $rc_signal_layers -corner $corner
    set_wire_rc -clock -layers $rc_clock_layers -corner $corner
  }
}

# Extract the routed wires as sign-off does: once at nominal with the kit's rules and the LEF's
# cut resistances, then a copy for each corner with the capacitance scaled
proc extract_routed {prefix} {
  global rc_rules rc_capacitance_scale
  set tech [ord::get_db_tech]
  dict for {name values} [kit_rc] {
    if {[lindex $values 0] eq "cut"} {
      [$tech findLayer $name] setResistance [lindex $values 1]
    }
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rc_rules
  write_spef $prefix.spef
  set file [open $prefix.spef]
  set nominal [read $file]
  close $file
  foreach corner {slow typ fast} {
    set scale $rc_capacitance_scale($corner)
    if {![regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT $scale PF\n" scaled]} {
      error "rc: no capacitance unit of 1 PF in $prefix.spef"
    }
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  puts "rc: extracted $prefix.spef and its corner copies"
}

# Read the corner copies that a routed stage extracted
proc read_routed {corners prefix} {
  foreach corner $corners {
    if {![file exists ${prefix}_$corner.spef]} {
      error "rc: ${prefix}_$corner.spef is missing; the routed stage writes it"
    }
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  puts "rc: read ${prefix}_{[join $corners ,]}.spef"
}

# Give the mean late clock arrival at the registers of one clock. With the slow and fast corners
# loaded, the late arrival is the slow corner's.
proc register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}
