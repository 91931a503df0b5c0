# Scan chain table

source flow/settings.tcl
set level $::env(SCAN_LEVEL)
set table_file $::env(SCAN_TABLE)
set partition_lef $::env(CHANNEL_LAYOUT)/ibe_channel.lef
read_physical
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
puts "scan table: read $::env(SCAN_DEF)"

# Read the partition's own chains, traced in a session of their own
set partition_chains {}
if {$level eq "top"} {
  set file [open $::env(PARTITION_TABLE)]
  foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    lassign [split $line \t] chain scan_in scan_out flops latches clock edge
    dict set partition_chains $chain [list $flops $latches $clock $edge]
  }
  close $file
  if {![dict size $partition_chains]} {
    error "scan table: no chains in $::env(PARTITION_TABLE)"
  }
}

# Cells that pass a signal on unchanged or inverted, by master
proc passes {master} {
  regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master
}
proc inverts {master} {
  regexp {^sg13g2_(inv|clkinv)} $master
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the next chain element behind a net: a scan input of a flop, a latch, a partition's scan
# input or a scan output port, through buffers and inverters. Exactly one must be found.
proc next_elements {net} {
  set found {}
  set waiting [list [list $net 0]]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[string match sg13g2_dl* $master] && $pin eq "D"} {
        lappend found [list latch $inst $inverted]
      } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin]} {
        lappend found [list partition $iterm $inverted]
      } elseif {[passes $master]} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend waiting [list [$output getNet] [expr {$inverted ^ [inverts $master]}]]
        }
      }
    }
  }
  return $found
}

# Trace a clock pin back through the tree to its port, counting inversions
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none 0]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list none 0]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[passes $master]} {
      set inverted [expr {$inverted ^ [inverts $master]}]
      set iterm [$inst findITerm A]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [list "$master/[[$driver getMTerm] getName]" $inverted]
    }
    if {$iterm eq "NULL"} {
      return [list none 0]
    }
  }
  return [list none 0]
}

# Clock port and edge of a flop, or of a latch's enable, which is open while its clock is low
proc clock_of {inst} {
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm GATE_N]
    set falling 1
  }
  lassign [clock_source $clock_pin] port inverted
  return [list $port [expr {$falling ^ $inverted ? "fall" : "rise"}]]
}

# Trace every chain from its scan input port
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend chains $bit
  }
}
set chains [lsort -integer $chains]
set failures 0
set rows {}
foreach bit $chains {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops 0
  set latches 0
  set clocks {}
  set passed {}
  set inverted 0
  set end ""
  set fault ""
  while {$fault eq "" && $end eq ""} {
    if {$net eq "NULL"} {
      set fault "an open net after $flops flops"
      break
    }
    set found [next_elements $net]
    if {[llength $found] != 1} {
      set fault "[llength $found] next elements on net [$net getName] after $flops flops"
      break
    }
    lassign [lindex $found 0] kind object flipped
    set inverted [expr {$inverted ^ $flipped}]
    switch $kind {
      port {
        set end $object
      }
      flop {
        incr flops
        dict set clocks [join [clock_of $object] " "] 1
        set net [[$object findITerm Q] getNet]
      }
      latch {
        incr latches
        set net [[output_of $object] getNet]
      }
      partition {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        regexp {\[(\d+)\]} $pin -> inner
        if {![dict exists $partition_chains $inner]} {
          set fault "partition chain $inner is not in the partition's table"
          break
        }
        lassign [dict get $partition_chains $inner] inner_flops inner_latches inner_clock inner_edge
        incr flops $inner_flops
        incr latches $inner_latches
        lassign [clock_source [$inst findITerm $inner_clock]] port clock_inverted
        dict set clocks "$port [expr {($inner_edge eq "fall") ^ $clock_inverted ? "fall" : "rise"}]" 1
        lappend passed "[$inst getName]:$inner"
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
    }
  }
  if {$fault eq "" && $end ne "scan_out\[$bit\]"} {
    set fault "ends at $end"
  }
  if {$fault eq "" && [dict size $clocks] != 1} {
    set fault "clocks [join [dict keys $clocks] {, }]"
  }
  if {$fault eq "" && $inverted} {
    set fault "an odd number of inversions"
  }
  if {$fault ne ""} {
    puts "scan table: FAIL chain $bit: $fault"
    incr failures
    continue
  }
  lassign [split [lindex [dict keys $clocks] 0]] clock edge
  set partitions [expr {[llength $passed] ? [join $passed ,] : "-"}]
  lappend rows [join [list $bit "scan_in\[$bit\]" $end $flops $latches $clock $edge $partitions] \t]
  puts [format "scan table: chain %2d, %4d flops, %d latches, %s %s, through %s" $bit $flops $latches $clock $edge $partitions]
}

# Write the table only when every chain is traced
if {$failures || ![llength $rows]} {
  error "scan table: $failures of [llength $chains] chains not traced"
}
set file [open $table_file.part w]
puts $file [join {chain scan_in scan_out flops lockup_latches clock edge partition_chains} \t]
puts $file [join $rows \n]
close $file
file rename -force $table_file.part $table_file
puts "scan table: [llength $rows] chains in $table_file"
