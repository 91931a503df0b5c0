# Placement with timing repair

source flow/settings.tcl
source flow/utilization.tcl
set_thread_count $threads
read_db $results/3_scan.odb
read_views slow
read_sdc $::env(SDC)
set_wire_estimates {slow}
set_dont_use $dont_use

# Build the top's scan enable trunk from the east edge
if {$design eq "ibe_top"} {
  source flow/scan_enable.tcl
}

# Buffer every port, as sign-off asks of each port that switches. Repair sizes these buffers.
buffer_ports

# Keep each of the top's port buffers beside its pin. Timing-driven placement has already
# rebuffered some port nets from their loads, up to 900 um away, so these get a buffer at the pin.
# Repair would otherwise rebuffer the pin's net, and the front-end guide keeps cells outside its
# group out of the west end.
if {$design eq "ibe_top"} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set pin [$bterm getBBox]
    set west [expr {[$pin xMax] < [$core xMin]}]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set inst [[lindex [$net getITerms] 0] getInst]
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $px) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $py)}]
    if {$distance > 50.0} {
      set x [expr {$west ? [$core xMin] / $dbu + 2.0 : [$core xMax] / $dbu - 6.0}]
      set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_2 -location [list $x $py]]
      set inst [sta::sta_to_db_inst $buffer]
      set net [$bterm getNet]
      incr added
    }
    $net setDoNotTouch 1
    if {$west} {
      join_front_end_guide $inst
    }
  }
  puts "ports: $added buffers added at pins whose net was rebuffered from its loads"
}

# Put each SRAM read flop of the partition that stands more than 100 um from its data pin under
# that pin. Timing-driven placement drew some of them 200 um toward their loads, and the routed read
# net then passed the macro's load limit. Moving them all drew their enables' registers off and
# made the tree give those registers 0.45 ns of extra insertion delay, which the timing view then
# reports as the partition's.
if {$design eq "ibe_channel"} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach load [$net getITerms] {
        set flop [$load getInst]
        if {$flop eq $inst || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
          continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set flop_box [$flop getBBox]
        set distance [expr {(abs(([$flop_box xMin] + [$flop_box xMax]) / 2 - $x) \
          + abs(([$flop_box yMin] + [$flop_box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)) \
          / double([$block getDbUnitsPerMicron])}]
        if {$distance <= 100.0} {
          continue
        }
        set step [expr {round(($pin_side_keepout + 2.0) * [$block getDbUnitsPerMicron])}]
        if {[$pin yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin yMax]} {
          set y [expr {[$macro_box yMin] - $step - [[$flop getMaster] getHeight]}]
        } else {
          set y [expr {[$macro_box yMax] + $step}]
        }
        $flop setLocation $x $y
        incr moved
      }
    }
  }
  puts "place: $moved SRAM read flops more than 100 um from their pins moved under them"
}

# Repair slew, capacitance and fanout, which also builds the local scan enable trees
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
detailed_placement

# Hold the port buffers as repair sized them, and at the top where they stand. Timing repair
# otherwise takes them out for repeaters far from the pin, and at the 7 mm2 die it left cfg_valid
# driving logic, and legalization after the tree moved them up to 126 um.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr port_buffers
  }
  if {$design eq "ibe_top"} {
    $inst setPlacementStatus FIRM
  }
}
puts "ports: $port_buffers port buffers held through repair"

# Repair setup at the slow corner, derated by the SDC
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# Report timing
estimate_parasitics -placement
set reports $results/4_place
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.txt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "timing: worst slack %.3f ns, total negative slack %.3f ns" $wns $tns]

# Report the scan enable tree
set scan_en_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]]
puts "scan: scan_en drives $scan_en_loads pins directly"

# Estimate the static drop of each rail from vectorless power. The partition is fed over the
# whole of its TopMetal1 pins, the top at both ends of its TopMetal2 straps, and each
# partition draws what its own placed run estimated.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
if {$design eq "ibe_top"} {
  set file [open build/pnr/ibe_channel/4_place.figures.txt]
  set partition_power [dict get [read $file] power_w]
  close $file
  foreach inst [instances_of ibe_channel] {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
  }
  set power [expr {$power + 4 * $partition_power}]
}
foreach net {VDD VSS} {
  if {$design eq "ibe_top"} {
    set sources $results/4_place.$net.sources
    set file [open $sources w]
    set volts [expr {$net eq "VDD" ? 1.08 : 0.0}]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
          set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
          puts $file [format "%.3f, %.3f, 4.0, %.2f" [expr {[$box xMin] / $dbu + 2.0}] $y $volts]
          puts $file [format "%.3f, %.3f, 4.0, %.2f" [expr {[$box xMax] / $dbu - 2.0}] $y $volts]
        }
      }
    }
    close $file
    analyze_power_grid -net $net -vsrc $sources
  } else {
    analyze_power_grid -net $net -source_type FULL
  }
}

# Report utilization and save the figures for the run table
set figures [design_utilization]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
set file [open $reports.figures.txt w]
puts $file [format "wns_ns %.3f\ntns_ns %.3f\ncells %d\ncell_area_um2 %.0f\nutilization_pct %.1f\npower_w %.4f" \
  $wns $tns $cells [dict get $figures cell_area] [expr {100.0 * [dict get $figures utilization]}] $power]
close $file

save_stage 4_place
