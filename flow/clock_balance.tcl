# Clock balance across the partition boundary

source flow/settings.tcl
set_thread_count $threads
set corner $::env(CORNER)
set stage $::env(STAGE)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}

# Time the routed top flat, each partition copy as the partition's routed netlist with its own
# extraction, which is sign-off's. The partition's view gives the latest register's insertion,
# not the mean, and put the partitions 0.09 ns later than flat timing did.
set channel_results build/pnr/ibe_channel
set channel_stage $::env(CHANNEL_STAGE)
set channel_netlist [expr {[info exists ::env(CHANNEL_NETLIST)] ? $::env(CHANNEL_NETLIST) : "$channel_results/$channel_stage.v"}]
foreach input [list $results/$stage.v $results/${stage}_$corner.spef $channel_netlist $channel_results/${channel_stage}_$corner.spef] {
  if {![file isfile $input]} {
    error "clock balance: missing input $input"
  }
}

# Read the views of one corner without the partition's abstract
read_lef $tech_lef
read_lef $cell_lef
foreach master [concat $srams(ibe_channel) $srams(ibe_top)] {
  read_lef [sram_lef $master]
  read_liberty [sram_lib $master $corner]
}
read_liberty $cell_library_dir/sg13g2_stdcell_$cell_corner($corner).lib

# Link both levels and read each level's extraction
read_verilog $channel_netlist
read_verilog $results/$stage.v
link_design -hier ibe_top
read_spef $results/${stage}_$corner.spef
foreach partition $partitions {
  read_spef -path $partition $channel_results/${channel_stage}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Sum the sample clock arrival at the registers of each level, midway between early and late
foreach level [concat spine $partitions] {
  set total($level) 0.0
  set count($level) 0
}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    continue
  }
  if {"sample_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set level spine
  regexp {^(u_channel[0-3])/} [get_full_name $pin] -> level
  set total($level) [expr {$total($level) + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  incr count($level)
}
foreach level [concat spine $partitions] {
  if {$count($level) == 0} {
    error "clock balance: no register of $level on sample_clk"
  }
  set mean($level) [expr {$total($level) / $count($level)}]
}

# Compare each partition's registers with the spine's
set limit $boundary_skew_limit
set worst 0.0
set report [open $results/$stage.clock_balance_$corner[expr {[info exists ::env(CHANNEL_NETLIST)] ? {_case} : {}}].txt w]
puts $report [format "%-10s %-6s %9s %9s %9s %9s" partition corner entry_ns inside_ns spine_ns skew_ns]
foreach partition $partitions {
  set entry ""
  foreach load [get_pins -quiet -of_objects [get_nets $partition/sample_clk] -filter "direction == input"] {
    if {![string match $diode_cell [get_property [get_cells -of_objects $load] ref_name]]} {
      set entry [expr {([get_property $load arrival_max_rise] + [get_property $load arrival_min_rise]) / 2.0}]
      break
    }
  }
  if {$entry eq ""} {
    error "clock balance: no clock entry into $partition"
  }
  set skew [expr {$mean($partition) - $mean(spine)}]
  set worst [expr {abs($skew) > abs($worst) ? $skew : $worst}]
  puts $report [format "%-10s %-6s %9.3f %9.3f %9.3f %9.3f" $partition $corner $entry \
    [expr {$mean($partition) - $entry}] $mean(spine) $skew]
}
puts $report [format "worst %.3f ns against a limit of %.3f ns over %d spine registers" $worst $limit $count(spine)]
close $report
puts [format "clock balance: %s %s, worst partition skew %.3f ns (limit %.3f ns)" $stage $corner $worst $limit]
if {abs($worst) > $limit && ![info exists ::env(REPORT_ONLY)]} {
  error [format "clock balance: a partition's registers are %.3f ns off the spine's" $worst]
}
