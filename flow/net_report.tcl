# Slow nets and port distances

source flow/settings.tcl
set_thread_count $threads
set corner $::env(CORNER)
set def_file $::env(DEF)
set spef_file $::env(SPEF)
set out_file $::env(OUT)
if {![info exists ::env(IBE_MODE)]} {
  set ::env(IBE_MODE) func
}
if {[info exists ::env(PARTITION_DIR)]} {
  set partition_lef $::env(PARTITION_DIR)/ibe_channel.lef
  proc partition_lib {corner} {
    return $::env(PARTITION_DIR)/ibe_channel_$corner.lib
  }
}
set threshold 0.5
foreach input [list $def_file $spef_file] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "net report: missing or empty input $input"
  }
}

# Read the routed level with one corner's views, sign-off's parasitics and the mode's SDC
read_physical
read_def $def_file
read_views $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $spef_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The worst slew at each net's pins, both edges, late side
set worst {}
set pins_read 0
foreach pin [get_pins -hierarchical *] {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value < 1e6} {
      set slew [expr {max($slew, $value)}]
    }
  }
  incr pins_read
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set name [get_full_name $net]
  if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slew [get_full_name $pin]]
  }
}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $port $property]
    if {[string is double -strict $value] && $value < 1e6} {
      set slew [expr {max($slew, $value)}]
    }
  }
  set name [get_full_name $port]
  if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slew $name]
  }
}
if {$pins_read == 0 || [dict size $worst] == 0} {
  error "net report: no pin slews read"
}

# The driver of a net and its load count
proc driver_and_loads {net_name} {
  set driver ""
  set cell ""
  set loads 0
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    return [list $net_name port 0]
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $pin]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    } else {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set driver [get_full_name $port]
      set cell port
    } else {
      incr loads
    }
  }
  return [list $driver $cell $loads]
}

set file [open $out_file.part w]
puts $file [format "level\t%s\ncorner\t%s\nmode\t%s\ndef\t%s\nspef\t%s\nnets\t%d\npins\t%d" \
  $design $corner $::env(IBE_MODE) $def_file $spef_file [dict size $worst] $pins_read]
set slow_nets 0
foreach {name entry} $worst {
  lassign $entry slew pin
  if {$slew <= $threshold} {
    continue
  }
  incr slow_nets
  lassign [driver_and_loads $name] driver cell loads
  set path_text "-\t-\t-"
  set paths [find_timing_paths -through [get_pins -quiet $pin] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0 && $driver ne "" && $cell ne "port"} {
    set paths [find_timing_paths -through [get_pins $driver] -path_delay max -group_path_count 1]
  }
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set path_text [format "%s\t%s\t%.3f" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $slack]
    }
  }
  puts $file [format "net\t%s\t%.4f\t%s\t%s\t%s\t%d\t%s" $name $slew $pin $driver $cell $loads $path_text]
}

# Port distances at the top: from each signal port's pin to the furthest cell on its net
if {$design eq "ibe_top"} {
  set ports_read 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set pin_box [$bterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
    set furthest -1
    set far_inst -
    set cells 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] ix iy
        set master [$inst getMaster]
        set cx [expr {($ix + [$master getWidth] / 2.0) / $dbu}]
        set cy [expr {($iy + [$master getHeight] / 2.0) / $dbu}]
        if {[$master isBlock]} {
          set box [$iterm getBBox]
          set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set distance [expr {abs($cx - $px) + abs($cy - $py)}]
        incr cells
        if {$distance > $furthest} {
          set furthest $distance
          set far_inst [$inst getName]
        }
      }
    }
    incr ports_read
    puts $file [format "port\t%s\t%s\t%.2f\t%.2f\t%d\t%s\t%.1f" [$bterm getName] [$bterm getIoType] \
      $px $py $cells $far_inst $furthest]
  }
  if {$ports_read == 0} {
    error "net report: no ports read"
  }
}
puts $file done
close $file
file rename -force $out_file.part $out_file
puts [format "net report: %s %s, %d nets, %d over %.2f ns, in %s" $design $corner [dict size $worst] \
  $slow_nets $threshold $out_file]
