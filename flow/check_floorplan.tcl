# Floorplan and scan check

source flow/settings.tcl
source flow/utilization.tcl
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
}

# Plan figures that the layout and the settings are held to
set plan_utilization 0.62
set plan_channel 30.0
set plan_margin 25.0
set plan_die_area 7.0
set plan_aspect 1.6
set plan_top_layer(ibe_channel) TopMetal1
set plan_top_layer(ibe_top) TopMetal2
set plan_chain_length 1250
set plan_chains(ibe_channel) {0 1 2 3}
set plan_chains(ibe_top) {16 17 18 19}
set plan_pin_span {250.0 770.0}
set plan_port_distance 100.0

set failures 0
proc judge {ok item detail} {
  global failures
  if {$ok} {
    puts "check: pass  $item: $detail"
  } else {
    puts "check: FAIL  $item: $detail"
    incr failures
  }
}

# Read the placed design
read_physical
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_w [expr {[$die dx] / $dbu}]
set die_h [expr {[$die dy] / $dbu}]
proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
puts [format "check: %s from %s, die %.2f x %.2f um" $design $::env(DEF) $die_w $die_h]

# Utilization
set figures [design_utilization]
set utilization [dict get $figures utilization]
judge [expr {$utilization <= $plan_utilization}] utilization \
  [format "%.1f%% of the free core, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $plan_utilization}]]

# Routing layers in the settings, and no pin above them
set top_layer [lindex [split $signal_layers($design) -] 1]
judge [expr {$top_layer eq $plan_top_layer($design)}] routing_layers \
  "signal routing $signal_layers($design), top layer $plan_top_layer($design) planned"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $plan_top_layer($design)] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge [expr {[llength $high_pins] == 0}] pin_layers "[llength $high_pins] signal pins above $plan_top_layer($design)"

# Keep-outs: a placement blockage around each SRAM and partition
proc covered {box margin} {
  set block [ord::get_db_block]
  set core [box_um [$block getCoreArea]]
  lassign [box_um $box] lx ly ux uy
  set lx [expr {max($lx - $margin, [lindex $core 0])}]
  set ly [expr {max($ly - $margin, [lindex $core 1])}]
  set ux [expr {min($ux + $margin, [lindex $core 2])}]
  set uy [expr {min($uy + $margin, [lindex $core 3])}]
  set tolerance 0.01
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] bx by bux buy
    if {$bx <= $lx + $tolerance && $by <= $ly + $tolerance && $bux >= $ux - $tolerance && $buy >= $uy - $tolerance} {
      return 1
    }
  }
  return 0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set margin [expr {[[$inst getMaster] getName] eq "ibe_channel" ? $partition_keepout : $pin_side_keepout}]
  judge [covered [$inst getBBox] $margin] keepout/[$inst getName] "blockage reaches $margin um round the macro"
}

# Macro places and orientations
proc place_of {inst} {
  return [concat [box_um [$inst getBBox]] [$inst getOrient]]
}
if {$design eq "ibe_channel"} {
  set core [box_um [$block getCoreArea]]
  foreach inst [instances_of $sample_sram] {
    lassign [place_of $inst] lx ly ux uy orient
    judge [expr {$orient eq "R0" && [lindex $core 3] - $uy < $row_height}] macro/[$inst getName] \
      "$orient, top edge [format %.2f $uy] um, on the north edge with pins facing south"
  }
  foreach inst [instances_of $mask_sram] {
    lassign [place_of $inst] lx ly ux uy orient
    set corner [expr {($lx - [lindex $core 0] < 1.0 || [lindex $core 2] - $ux < 1.0) && $ly - [lindex $core 1] < 1.0}]
    judge [expr {$orient eq "MX" && $corner}] macro/[$inst getName] \
      "$orient at ([format %.2f $lx], [format %.2f $ly]), in a south corner with pins facing north"
  }
} else {
  set partitions [instances_of ibe_channel]
  set expected {{R0 north} {R0 north} {MX south} {MX south}}
  set spine_ly 0.0
  set spine_uy $die_h
  foreach inst $partitions {
    lassign [place_of $inst] lx ly ux uy orient
    regexp {(\d+)} [$inst getName] -> number
    lassign [lindex $expected $number] want side
    if {$side eq "north"} {
      set spine_uy [expr {min($spine_uy, $ly)}]
    } else {
      set spine_ly [expr {max($spine_ly, $uy)}]
    }
    set row_ok [expr {$side eq "north" ? $ly > $die_h / 2 : $uy < $die_h / 2}]
    judge [expr {$orient eq $want && $row_ok}] macro/[$inst getName] "$orient, $side of the spine"
  }
  set columns [lsort -real -unique [lmap inst $partitions {lindex [place_of $inst] 0}]]
  set west_ux [lindex [place_of [lindex $partitions 0]] 2]
  set channel [expr {[lindex $columns 1] - $west_ux}]
  judge [expr {$channel <= $plan_channel + 0.01}] channel [format "%.2f um between the columns, at most %.0f" $channel $plan_channel]
  set area [expr {$die_w * $die_h / 1e6}]
  set aspect [expr {$die_w / $die_h}]
  judge [expr {$area <= $plan_die_area && abs($aspect - $plan_aspect) < 0.01}] die \
    [format "%.3f mm2 at %.3f:1, at most %.2f mm2 at %.1f:1" $area $aspect $plan_die_area $plan_aspect]
  set margins [list [lindex $columns 0] [expr {$die_w - [lindex [place_of [lindex $partitions 1]] 2]}]]
  judge [expr {abs([lindex $margins 0] - $plan_margin) < 2.0 && abs([lindex $margins 1] - $plan_margin) < 2.0}] \
    edge_margin [format "west %.2f um, east %.2f um, about %.0f planned" {*}$margins $plan_margin]

  # Spine SRAMs: in the spine, against pinless partition edges, code table west and FIFO east
  set pin_spans {}
  foreach inst $partitions {
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set box [$iterm getBBox]
        lappend xs [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
      }
    }
    lappend pin_spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
  foreach {master want side} [list $code_sram R0 west $fifo_sram MX east] {
    foreach inst [instances_of $master] {
      lassign [place_of $inst] lx ly ux uy orient
      set facing 0
      foreach span $pin_spans {
        if {$ux > [lindex $span 0] && $lx < [lindex $span 1]} {
          set facing 1
        }
      }
      set in_spine [expr {$ly >= $spine_ly && $uy <= $spine_uy}]
      set side_ok [expr {$side eq "west" ? $ux < $die_w / 2 : $lx > $die_w / 2}]
      judge [expr {$orient eq $want && $in_spine && !$facing && $side_ok}] macro/[$inst getName] \
        "$orient, [expr {$in_spine ? {in} : {out of}}] the spine, $side of the centre, [expr {$facing ? {in front of} : {clear of}}] partition pins"
    }
  }
}

# Pin sides
set wrong {}
if {$design eq "ibe_channel"} {
  lassign $plan_pin_span span_lx span_ux
  set clock_x 0
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$bterm getBBox]] lx ly ux uy
    if {$ly > 0.01 || $lx < $span_lx || $ux > $span_ux} {
      lappend wrong [$bterm getName]
    }
    set name [$bterm getName]
    if {$name eq "sample_clk"} {
      set clock_x $lx
    }
    foreach group {in_sample shot_code cfg_data bist_address scan_in} {
      if {[string match "$group\\\[*" $name]} {
        dict lappend xs $group $lx
      }
    }
  }
  judge [expr {[llength $wrong] == 0}] pin_group \
    "[llength $wrong] pins off the south edge from [format %.0f $span_lx] to [format %.0f $span_ux] um"
  set centres [lmap group {in_sample shot_code cfg_data bist_address scan_in} {
    expr {[tcl::mathop::+ {*}[dict get $xs $group]] / [llength [dict get $xs $group]]}
  }]
  judge [expr {$centres eq [lsort -real $centres]}] pin_order \
    "samples, code, configuration, BIST and scan from west to east"
  set middle [expr {($span_lx + $span_ux) / 2}]
  judge [expr {abs($clock_x - $middle) < 0.1 * ($span_ux - $span_lx)}] pin_clock \
    [format "sample_clk at %.1f um, group middle %.1f um" $clock_x $middle]
} else {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lassign [box_um [$bterm getBBox]] lx ly ux uy
    if {[string match fe_* $name] || $name in {sample_clk sample_rst_n}} {
      set ok [expr {$lx < 0.01}]
    } else {
      set ok [expr {$ux > $die_w - 0.01}]
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  judge [expr {[llength $wrong] == 0}] pin_sides \
    "[llength $wrong] pins off their edge (front end west, link, test and BIST east)"

  # Pins within the spine less the partition keep-outs, and every cell of a port's net near its pin.
  # A clock port is judged once its tree is built, within the fanout limit of 8.
  set band_ly [expr {$spine_ly + $partition_keepout}]
  set band_uy [expr {$spine_uy - $partition_keepout}]
  set outside {}
  set far {}
  set worst 0.0
  set worst_port ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$bterm getBBox]] lx ly ux uy
    if {$ly < $band_ly - 0.01 || $uy > $band_uy + 0.01} {
      lappend outside [$bterm getName]
    }
    set px [expr {($lx + $ux) / 2}]
    set py [expr {($ly + $uy) / 2}]
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lassign [box_um [$iterm getBBox]] cx cy cux cuy
      } else {
        lassign [box_um [$inst getBBox]] cx cy cux cuy
      }
      set distance [expr {abs(($cx + $cux) / 2 - $px) + abs(($cy + $cuy) / 2 - $py)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_port "[$bterm getName] to [$inst getName]"
      }
      if {$distance > $plan_port_distance} {
        lappend far "[$bterm getName]:[$inst getName]"
      }
    }
  }
  judge [expr {[llength $outside] == 0}] pin_spine \
    [format "%d pins outside y = %.2f to %.2f um, the spine less its keep-outs%s" [llength $outside] \
      $band_ly $band_uy [expr {[llength $outside] ? " ([lrange $outside 0 4])" : ""}]]
  judge [expr {[llength $far] == 0}] port_cells \
    [format "%d port cells over %.0f um from their pin, the furthest %.1f um (%s)%s" [llength $far] \
      $plan_port_distance $worst $worst_port [expr {[llength $far] ? ": [lrange $far 0 4]" : ""}]]
}

# Trace the scan chains from scan_in through buffers and flops to scan_out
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
proc scan_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {$depth > 0 && [repeater_output $inst] ne "NULL"} {
      lappend found {*}[scan_loads [repeater_output $inst] [expr {$depth - 1}]]
    }
  }
  return $found
}
proc scan_ports {net depth} {
  set found [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $depth > 0 && [repeater_output $inst] ne "NULL"} {
      lappend found {*}[scan_ports [repeater_output $inst] [expr {$depth - 1}]]
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# The first stages of the level's synchronizers, found from its RTL hierarchy
set sync_paths [read_sync_list $sync_list($design)]
if {[catch {sync_first_flops $block $sync_paths} first_stages]} {
  judge 0 sync_stages $first_stages
  set first_stages [dict create]
} else {
  judge 1 sync_stages "[dict size $first_stages] first-stage flops of [dict size $sync_paths] synchronizers"
}
# A chain's hop may cross the die through a repeater every 400 um, and hold buffers besides
set repeater_depth 40
set chained 0
foreach bit $plan_chains($design) {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set last ""
  set forks 0
  while {$length <= $plan_chain_length} {
    set next [scan_loads $net $repeater_depth]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      incr forks
    }
    set last [lindex $next 0]
    incr length
    set net [[$last findITerm Q] getNet]
  }
  set ends [scan_ports $net $repeater_depth]
  set last [expr {$last eq "" ? "none" : [$last getName]}]
  incr chained $length
  set ends_ok [expr {"scan_out\[$bit\]" in $ends}]
  set sync_end [dict exists $first_stages $last]
  judge [expr {$length > 0 && $length <= $plan_chain_length && $ends_ok && !$sync_end && !$forks}] chain/$bit \
    "$length flops, $forks forks, at most $plan_chain_length, [expr {$ends_ok ? {ends on} : {does not reach}}] scan_out\[$bit\], last $last[expr {$sync_end ? {, the first stage of a synchronizer} : {}}]"
}
judge [expr {$chained == $scan_flops}] chains "$chained of $scan_flops scan flops in the chains"
set plain 0
foreach inst [$block getInsts] {
  if {[info exists scan_twin([[$inst getMaster] getName])]} {
    incr plain
  }
}
judge [expr {$plain == 0}] scan_flops "$plain flops without scan"

if {$failures} {
  puts "check: $design FAIL, $failures items"
  exit 1
}
puts "check: $design PASS"
