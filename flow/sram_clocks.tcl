# SRAM clock pins

# Move each SRAM clock pin up its tree to the highest buffer within a few levels that has room
# under the fanout limit. The read data, which goes straight into a flop, gains the time of the
# levels skipped, and the address and write paths, with about 5 ns of slack, absorb it.
proc tree_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match *CLK [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set target $net
    set level 0
    while {$level < $sram_clock_levels} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {[tree_loads $net] < $cts_cluster_size} {
        set target $net
      }
      incr level
    }
    if {$target ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $target
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    puts [format "sram clock: %s on %s, arrival %.3f ns" [get_full_name $pin] [$target getName] \
      [get_property $pin arrival_max_rise]]
  }
}
