# Timing across the levels

set ::env(DESIGN) ibe_top
source flow/settings.tcl
set started [clock milliseconds]

# Run folders, mode and corner
set channel_run $::env(CHANNEL_RUN)
set top_run $::env(TOP_RUN)
set corner $::env(CORNER)
set mode $::env(IBE_MODE)
set partition_model $::env(PARTITION)
set figures_file $::env(FIGURES)
set report_dir [file rootname $figures_file]
file mkdir $report_dir
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}

# Check every input before the session starts
set spef_corner(slow) slow_1p08V_125C
set spef_corner(fast) fast_1p32V_m40C
set top_netlist $top_run/layout/final.v
set top_spef $top_run/parasitics/$spef_corner($corner).spef
if {[info exists ::env(CELL_LIBRARY_DIR)] && $::env(CELL_LIBRARY_DIR) ne ""} {
  set cell_library_dir $::env(CELL_LIBRARY_DIR)
}
set cell_library $cell_library_dir/sg13g2_stdcell_$cell_corner($corner).lib
set inputs [list $cell_library $top_netlist $top_spef]
if {$partition_model eq "netlist"} {
  set channel_netlist $channel_run/layout/final.v
  set channel_spef $channel_run/parasitics/$spef_corner($corner).spef
  lappend inputs $channel_netlist $channel_spef
} else {
  lappend inputs $partition_lef [partition_lib $corner]
}
foreach input $inputs {
  if {![file isfile $input]} {
    error "flat timing: missing input $input"
  }
}
set figures [open $figures_file.part w]
puts $figures "section inputs"
puts $figures "partition $partition_model"
puts $figures "mode $mode"
puts $figures "corner $corner"
foreach input $inputs {
  puts $figures "input $input [clock format [file mtime $input] -format %Y-%m-%dT%H:%M:%S]"
}
puts $figures "end inputs"

# Read the physical and timing views of one corner
read_lef $tech_lef
read_lef $cell_lef
set masters [concat $srams(ibe_channel) $srams(ibe_top)]
foreach master $masters {
  read_lef [sram_lef $master]
}
read_liberty $cell_library
foreach master $masters {
  read_liberty [sram_lib $master $corner]
}
if {$partition_model eq "views"} {
  read_lef $partition_lef
  read_liberty [partition_lib $corner]
}

# Link the levels, keeping the partition instances for their parasitics
if {$partition_model eq "netlist"} {
  read_verilog $channel_netlist
}
read_verilog $top_netlist
link_design -hier ibe_top
puts "flat timing: linked [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of the top and of each partition copy
read_spef $top_spef
if {$partition_model eq "netlist"} {
  foreach partition $partitions {
    read_spef -path $partition $channel_spef
  }
}

# Constrain the mode, with the tree built
set ::clock_tree_built 1
source constraints/ibe_top.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  source $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Count drivers whose loads have no parasitics. A driver with no load is left out of the SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[llength $name] != 1 || [catch {get_pins $name} driver] || [llength $driver] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    incr unannotated
    puts "flat timing: no parasitics on loaded net of [get_full_name $driver]"
  }
}
puts $figures "section design"
puts $figures "instances [llength [get_cells -hierarchical *]]"
puts $figures "unannotated $unannotated"
puts $figures "end design"

# Sort registers and macros by level
set spine_sinks {}
foreach partition $partitions {
  set partition_sinks($partition) {}
}
foreach cell [all_registers -cells] {
  if {[regexp {^(u_channel[0-3])/} [get_full_name $cell] -> partition]} {
    lappend partition_sinks($partition) $cell
  } else {
    lappend spine_sinks $cell
  }
}
if {$partition_model eq "views"} {
  foreach partition $partitions {
    set partition_sinks($partition) [get_cells $partition]
  }
}
set all_partition_sinks [concat {*}[lmap partition $partitions {set partition_sinks($partition)}]]

# Group paths by the levels they join
group_path -name io_in -from [all_inputs]
group_path -name io_out -to [all_outputs]
group_path -name spine -from $spine_sinks -to $spine_sinks
group_path -name into -from $spine_sinks -to $all_partition_sinks
group_path -name out_of -from $all_partition_sinks -to $spine_sinks
foreach partition $partitions {
  group_path -name inside -from $partition_sinks($partition) -to $partition_sinks($partition)
}
set groups {spine into out_of inside io_in io_out}

# Report worst slack and its sum per check and group
set sides {setup max hold min}
foreach {check side} $sides {
  puts $figures "section $check"
  set total 0.0
  set failing 0
  foreach group $groups {
    set paths [find_timing_paths -path_delay $side -path_group $group -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts $figures "group $group none"
      continue
    }
    set group_worst [get_property [lindex $paths 0] slack]
    set group_total 0.0
    set group_failing 0
    foreach path [find_timing_paths -path_delay $side -path_group $group -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set group_total [expr {$group_total + [get_property $path slack]}]
      incr group_failing
    }
    puts $figures [format "group %s %.4f %.4f %d" $group $group_worst $group_total $group_failing]
  }
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst [get_property [lindex $paths 0] slack]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  puts $figures [format "wns %.4f" $worst]
  puts $figures [format "tns %.4f" $total]
  puts $figures "failing $failing"

  # List the worst few paths
  foreach path [lrange [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4] {
    puts $figures [format "path %.4f %s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $figures "end $check"
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap input_pins} -digits 3 > $report_dir/$check.rpt
}

# Report slack at each partition pin. Flat, a pin's paths meet the leaf pins on its inner net
# (inputs) or on its outer net (outputs).
puts $figures "section pins"
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$partition_model eq "views"} {
      set leaves [list $pin]
    } elseif {$direction eq "input"} {
      set leaves [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
    } else {
      set leaves [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    }
    set setup ""
    set hold ""
    foreach leaf $leaves {
      if {[get_property $leaf is_hierarchical]} {
        continue
      }
      set leaf_setup [get_property $leaf slack_max]
      set leaf_hold [get_property $leaf slack_min]
      if {[string is double -strict $leaf_setup] && abs($leaf_setup) < 1e6 && ($setup eq "" || $leaf_setup < $setup)} {
        set setup $leaf_setup
      }
      if {[string is double -strict $leaf_hold] && abs($leaf_hold) < 1e6 && ($hold eq "" || $leaf_hold < $hold)} {
        set hold $leaf_hold
      }
    }
    if {$setup eq "" && $hold eq ""} {
      continue
    }
    set line "pin $name $direction"
    foreach slack [list $setup $hold] {
      if {$slack eq ""} {
        append line " -"
      } else {
        append line [format " %.4f" $slack]
      }
    }
    puts $figures $line
  }
}
puts $figures "end pins"

# Clock latency at every sink
source flow/clock_skew.tcl

puts $figures [format "seconds %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $figures "done"
close $figures
file rename -force $figures_file.part $figures_file
puts "flat timing: $partition_model $mode $corner written to $figures_file"
