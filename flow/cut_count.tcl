# Wires across the spine

source flow/settings.tcl
set stage $::env(STAGE)
set step [expr {[info exists ::env(CUT_STEP)] ? $::env(CUT_STEP) : 50.0}]
read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Name a net by what it carries: the partition pin, SRAM pin or top port at its end, else the
# unit of the register that feeds it. Gates and buffers are walked through, so that a buffered or
# decoded wire keeps the name of the bus that it belongs to.
proc is_register {inst} {
  return [regexp {^sg13g2_(s?dfr|sdfbb|dll)} [[$inst getMaster] getName]]
}
proc unit_of {inst} {
  set name [$inst getName]
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}
proc pin_base {name} {
  regsub {\[\d+\]$} $name {} name
  return $name
}
proc macro_kind {inst} {
  return [expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? "sram" : "partition"}]
}
proc driver_name {net depth} {
  global driver_names
  if {[info exists driver_names($net)]} {
    return $driver_names($net)
  }
  set name ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set name "port [pin_base [$bterm getName]]"
    }
  }
  foreach iterm [$net getITerms] {
    if {$name ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set name "[macro_kind $inst] [pin_base [[$iterm getMTerm] getName]]"
    } elseif {[is_register $inst] || $depth >= 8} {
      set name "unit [unit_of $inst]"
    } else {
      set name "unit [unit_of $inst]"
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set found [driver_name [$input getNet] [expr {$depth + 1}]]
          if {$found ni {"unit " ""}} {
            set name $found
            break
          }
        }
      }
    }
  }
  set driver_names($net) $name
  return $name
}
proc load_name {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return "port [pin_base [$bterm getName]]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return "[macro_kind $inst] [pin_base [[$iterm getMTerm] getName]]"
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && $depth < 32} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set name [load_name [$output getNet] [expr {$depth + 1}]]
          if {$name ne ""} {
            return $name
          }
        }
      }
    }
  }
  return ""
}

# Find the x extent of each signal net's pins
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set name [driver_name $net 0]
  if {[string match unit* $name]} {
    set load [load_name $net 0]
    if {$load ne ""} {
      set name $load
    }
  }
  if {[$net getSigType] eq "CLOCK"} {
    set name "clock [$net getName]"
    regsub {^clock .*(sample_clk|link_clk).*$} $name {clock \1} name
  }
  lappend extents [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $name]
  incr nets
}
puts "cut count: $nets nets of $stage"

# Count the nets across each cut, by name
set report [open $results/$stage.cuts.txt w]
puts $report "# Nets whose pins lie on both sides of a vertical cut, by what they carry"
puts $report [format "%-9s %6s  %s" x_um nets "largest groups (nets)"]
set peak 0
set peak_x 0
for {set x [expr {ceil($core_lx / $step) * $step}]} {$x < $core_ux} {set x [expr {$x + $step}]} {
  array unset count
  set total 0
  foreach extent $extents {
    lassign $extent low high name
    if {$low < $x && $high > $x} {
      incr count($name)
      incr total
    }
  }
  set groups [lsort -integer -decreasing -index 1 [lmap key [array names count] {list $key $count($key)}]]
  set text [join [lmap group [lrange $groups 0 7] {format "%s %d" {*}$group}] ", "]
  puts $report [format "%-9.1f %6d  %s" $x $total $text]
  if {$total > $peak} {
    set peak $total
    set peak_x $x
  }
}
puts $report [format "peak %d nets at x = %.1f um" $peak $peak_x]
close $report
puts [format "cut count: peak %d nets at x = %.1f um, in %s" $peak $peak_x $results/$stage.cuts.txt]
