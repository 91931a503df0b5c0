# Clock latency by level

# Collect the latency at each register and SRAM clock pin, midway between early and late, as
# the port budgets count it
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set name [get_full_name $pin]
  set level spine
  regexp {^(u_channel[0-3])/} $name -> level
  set master [get_property [get_property $pin instance] ref_name]
  set kind register
  if {[string match RM_IHPSG13_* $master]} {
    set kind sram
  } elseif {$master eq "ibe_channel"} {
    set kind partition
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    continue
  }
  set latency [expr {($early + $late) / 2.0}]
  foreach clock $clocks {
    set clock_name [get_name $clock]
    foreach key [list "$clock_name $level $kind" "$clock_name $level all" "$clock_name die $kind" "$clock_name die all"] {
      lappend latencies($key) $latency
      lappend early_arrivals($key) $early
      lappend late_arrivals($key) $late
    }
  }
}

# Report count, spread and extremes of each group
puts $figures "section clocks"
foreach key [lsort [array names latencies]] {
  set values [lsort -real $latencies($key)]
  set count [llength $values]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set earliest [tcl::mathfunc::min {*}$early_arrivals($key)]
  set latest [tcl::mathfunc::max {*}$late_arrivals($key)]
  puts $figures [format "latency %s %d %.4f %.4f %.4f %.4f %.4f %.4f" $key $count $low $mean $high \
      [expr {$high - $low}] $earliest $latest]
}

# Report where the clock enters each partition
foreach partition $partitions {
  if {$partition_model eq "views"} {
    set entry [get_pins $partition/sample_clk]
  } else {
    set entry ""
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $partition/sample_clk] -filter "direction == input"] {
      if {![string match $diode_cell [get_property [get_property $load instance] ref_name]]} {
        set entry $load
        break
      }
    }
  }
  if {$entry eq ""} {
    puts $figures "entry $partition none"
    continue
  }
  set early [get_property $entry arrival_min_rise]
  set late [get_property $entry arrival_max_rise]
  puts $figures [format "entry %s %.4f %s" $partition [expr {($early + $late) / 2.0}] [get_full_name $entry]]
}
puts $figures "end clocks"
