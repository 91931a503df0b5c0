# numbat-ibe synthesis

# Arguments: kit, level, then out=FOLDER, package=FILE and units (a build that keeps the
# units apart to count their cells, and writes no netlist)
set kit [lindex $argv 0]
set level [lindex $argv 1]
if {$kit ni {ihp sky130} || $level ni {channel top}} {
  error "usage: gatesyn tools/synth.tcl ihp|sky130 channel|top ?out=FOLDER? ?package=FILE? ?units?"
}
set out build/synth/$kit/$level
set package rtl/common/ibe_pkg.sv
set units 0
foreach word [lrange $argv 2 end] {
  switch -glob $word {
    out=* { set out [string range $word 4 end] }
    package=* { set package [string range $word 8 end] }
    units { set units 1 }
    default { error "synth.tcl: unknown word $word" }
  }
}
set top [dict get {channel ibe_channel top ibe_top} $level]
file mkdir $out
puts "synth: $top on $kit into $out"

# Kit views and barred cells
set pdk $::env(PDK_ROOT)
switch $kit {
  ihp {
    set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
    set srams $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
    set macros {
      RM_IHPSG13_1P_512x64_c2_bm_bist
      RM_IHPSG13_1P_256x16_c2_bm_bist
      RM_IHPSG13_1P_256x32_c2_bm_bist
      RM_IHPSG13_2P_256x32_c2_bm_bist
    }
    set libraries [list $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    foreach macro $macros {
      lappend libraries $srams/lib/${macro}_slow_1p08V_125C.lib
    }
    set lefs [list $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef]
    foreach macro $macros {
      lappend lefs $srams/lef/$macro.lef
    }
    set clock_gate sg13g2_slgcp_1
    set ties {sg13g2_tiehi sg13g2_tielo}
    set barred {
      sg13g2_lgcp_1 sg13g2_slgcp_1
      sg13g2_sdf*
      sg13g2_dlygate*
      sg13g2_sighold
      sg13g2_dfrbp_2
      sg13g2_antennanp
    }
  }
  sky130 {
    set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
    set srams $pdk/sky130A/libs.ref/sky130_sram_macros
    set macros {
      sky130_sram_2kbyte_1rw1r_32x512_8
      sky130_sram_1kbyte_1rw1r_32x256_8
    }
    set libraries [list $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
    foreach macro $macros {
      lappend libraries $srams/lib/${macro}_TT_1p8V_25C.lib
    }
    set lefs [list $cells/techlef/sky130_fd_sc_hd__nom.tlef $cells/lef/sky130_fd_sc_hd.lef]
    foreach macro $macros {
      lappend lefs $srams/lef/$macro.lef
    }
    set clock_gate sky130_fd_sc_hd__sdlclkp_1
    set ties {sky130_fd_sc_hd__conb_1}
    set barred {
      sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
      sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
      sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
      sky130_fd_sc_hd__probe*
      sky130_fd_sc_hd__lpflow_*
    }
  }
}

# Read the libraries, slow corner first and macros last
read_liberty $libraries
set_dont_use $barred
read_lef $lefs

# Name the sources, with the package first
set sources [list $package]
foreach file [lsort [glob rtl/common/*.sv rtl/$kit/*.sv]] {
  if {[file tail $file] ne "ibe_pkg.sv"} {
    lappend sources $file
  }
}
read_rtl -top $top {*}$sources
if {$level eq "top"} {
  read_rtl -blackbox ibe_channel
}

# Keep registers and polarities for the equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units apart for their counts, optimizing across them. The netlist is built flat, because
# lanes kept apart are built once for all their places and lose time.
if {$units} {
  set_keep_hierarchy -all -across
}

# Reset inputs
set_reset_inputs [dict get {channel {rst_n bist_rst_n} top {sample_rst_n link_rst_n}} $level]
set_thread_count 4

# Read the constraints of the functional mode
set ::env(IBE_KIT) $kit
set ::env(IBE_MODE) func
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# Keep every instantiated clock gate, an always-enabled one too
set gates [get_cells -quiet -hierarchical -filter "ref_name == $clock_gate" *]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Build
synthesize
if {!$units} {
  report_results > $out/results.txt
  report_cell_usage > $out/cells.txt
  report_checks -path_count 10 > $out/paths.txt
  report_estimate > $out/estimate.txt
  write_netlist $out/synth.v
}

# Count cells by unit in a units build, else for the level, buffers, ties and partitions aside
set counts [dict create]
set areas [dict create]
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "ibe_channel"} {
    continue
  }
  if {[get_property $cell is_buffer] || [get_property $cell ref_name] in $ties} {
    continue
  }
  set name [get_full_name $cell]
  set unit $top
  if {$units && [string first / $name] > 0} {
    set unit [lindex [split $name /] 0]
  }
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
}
set file [open [expr {$units ? "$out/units.tsv" : "$out/level.tsv"}] w]
puts $file "unit\tcells\tarea_um2"
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  puts $file [format "%s\t%d\t%.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  incr total [dict get $counts $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $file [format "%s\t%d\t%.1f" all $total $total_area]
close $file

# Print the summary
set worst [worst_slack -max]
if {$worst > 1e20} {
  set worst none
} else {
  set worst [format %.3f $worst]
}
puts [format "synth: %s %s%s: %d cells without buffers and ties, %.0f um2, worst slack %s ns, total %.3f ns" \
  $kit $level [expr {$units ? " by unit" : ""}] $total $total_area $worst [total_negative_slack -max]]
