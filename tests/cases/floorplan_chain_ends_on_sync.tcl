# Bad top layout for the floorplan and scan check: the first scan flop of chain 19 (the
# link_clk chain) that is the first stage of a synchronizer is taken out of its place in the
# chain and put at the chain's end, where it drives scan_out[19]. Run on the placed top DEF
# (DEF) with DESIGN=ibe_top, it writes the DEF (OUT) on which the check must fail chain/19.

source flow/settings.tcl
read_physical
read_def $::env(DEF)
set block [ord::get_db_block]
set first_stages [sync_first_flops $block [read_sync_list $sync_list($design)]]
set bit 19
set depth 40

# The output net of a buffer, inverter or delay cell, or NULL for any other cell
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern pin} {sg13g2_buf_* X sg13g2_inv_* Y sg13g2_dlygate* X} {
    if {[string match $pattern $master]} {
      set net [[$inst findITerm $pin] getNet]
      return [expr {$net eq "NULL" ? "NULL" : $net}]
    }
  }
  return NULL
}

# The scan flops whose scan input a net reaches, through repeaters
proc scan_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {$depth > 0 && [repeater_output $inst] ne "NULL"} {
      lappend found {*}[scan_loads [repeater_output $inst] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Whether a net reaches a port, through repeaters
proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $depth > 0 && [repeater_output $inst] ne "NULL"} {
      if {[reaches_port [repeater_output $inst] $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Trace the chain from its scan input
set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
set order {}
while {[llength [set next [scan_loads $net $depth]]] > 0} {
  set flop [lindex $next 0]
  lappend order $flop
  set net [[$flop findITerm Q] getNet]
}
set moved ""
foreach flop [lrange $order 0 end-1] {
  if {[dict exists $first_stages [$flop getName]]} {
    set moved $flop
    break
  }
}
if {$moved eq ""} {
  error "chain $bit of [llength $order] flops holds no first stage of a synchronizer to move"
}
set following [lindex $order [expr {[lsearch -exact $order $moved] + 1}]]
set last [lindex $order end]

# The next flop takes the moved flop's scan input
set moved_in [$moved findITerm SCD]
set chain_net [$moved_in getNet]
$moved_in disconnect
set following_in [$following findITerm SCD]
$following_in disconnect
$following_in connect $chain_net

# The path to scan_out moves from the last flop's output to the moved flop's
set last_net [[$last findITerm Q] getNet]
set moved_net [[$moved findITerm Q] getNet]
set port "scan_out\[$bit\]"
set shifted 0
foreach bterm [$last_net getBTerms] {
  if {[$bterm getName] eq $port} {
    $bterm disconnect
    $bterm connect $moved_net
    incr shifted
  }
}
foreach iterm [$last_net getITerms] {
  set inst [$iterm getInst]
  if {$shifted == 0 && [$iterm isInputSignal] && [repeater_output $inst] ne "NULL" \
      && [reaches_port [repeater_output $inst] $port $depth]} {
    $iterm disconnect
    $iterm connect $moved_net
    incr shifted
  }
}
if {$shifted != 1} {
  error "no path from [$last getName] to $port"
}

# The moved flop follows the last one
$moved_in connect $last_net
puts "case: [$moved getName] moved from place [expr {[lsearch -exact $order $moved] + 1}] of [llength $order] to the end of chain $bit, after [$last getName]"
write_def $::env(OUT)
