# Layout settings

# Design and folders
set design $::env(DESIGN)
set results build/pnr/$design
file mkdir $results

# Threads, fixed for a machine shared by the team
set threads 6

# Kit views, every one read from the installed kit under PDK_ROOT, as sign-off reads them
# (specification, Kit views)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set site CoreSite
set row_height 3.78
set site_width 0.48

# SRAM masters of each level
set sample_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set mask_sram RM_IHPSG13_1P_256x16_c2_bm_bist
set code_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set fifo_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set srams(ibe_channel) [list $sample_sram $mask_sram]
set srams(ibe_top) [list $code_sram $fifo_sram]

# Corners: cell library and SRAM view of each, the kit's cell Liberty (revision 0.1.4)
set cell_library_dir $kit/sg13g2_stdcell/lib
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
# The kit characterizes its SRAMs at -55 C only, so that view stands in at -40 C.
set sram_corner(fast) fast_1p32V_m55C

# Cells that repair must leave alone
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Plan figures
set target_utilization 0.62
# Size the partition for 7.4% of growth over its scan netlist, about what placement, the tree and
# hold repair add to it, which leaves it at 62% when routed.
set tree_and_repair_share 0.074
# The partition is made as narrow as its two sample banks allow and as tall as its area then
# needs. The die follows at the planned aspect, and the spine takes the height left between the
# rows, but never less than the top's routing needs across its busiest cuts, at the front-end
# port registers and beside the code table. The margin over the 191 um that once routed is kept,
# because 195 um overflowed with another partition outline.
set planned_die_area 7.0e6
set minimum_spine 200.0
set bank_gap 12.0
set channel_width 30.0
set edge_margin 25.0
set die_aspect 1.6
set max_chain_length 1250

# TopMetal1 straps of the core grids, in pairs of VDD and VSS. The pitch is the widest that
# keeps the partition's drop estimate at placement within its share at the design current.
set strap_pitch 50.4
set strap_width 4.0
set strap_spacing 8.6
set strap_offset 6.3

# TopMetal2 straps of the top, sized from the top's current and its share of the drop. They stay
# at 4.8 um, below the 5 um at which TopMetal2 needs its wide spacing, so that signals can run
# beside them on the router's own rules.
set top_strap_pitch 48.0
set top_strap_width 4.8

# Keep-outs and placement density
set keepout 10.0
set pin_side_keepout 2.0
set partition_keepout 4.0
set place_density(ibe_channel) 0.70
set place_density(ibe_top) 0.60

# Clock tree and repair. Hold into IHP's SRAMs needs a margin of about 0.1 ns. Setup is repaired
# to a margin before routing, because the estimates read the worst setup 0.16 to 0.49 ns better
# than the routed extraction.
set cts_cluster_size 8
set cts_max_skew 0.15
set hold_margin 0.1
set setup_margin 0.25
set eco_setup_margin 0.05
# Transitions are repaired to 80% of the SDC's 1.0 ns limit before routing, so that the routed
# wires, which read slower than the estimates, stay within it.
set slew_margin 20
set eco_slew_margin 10
# Loads are held to 80% of their limits too. A 512x64 read pin (0.06 pF) drove 0.07 pF once a
# detailed route detoured its net to the capture flop.
set cap_margin 20
# Long wires get a repeater at least every 400 um. With slew repair alone, spans of 1 mm on
# sg13g2_buf_1 read up to 0.14 ns slower routed than estimated, and the top's scan inputs missed
# setup by 0.09 ns after its ECO stage.
set max_wire_length 400
set sram_clock_levels 3
set sram_clock_slew_limit 0.595
# A partition's registers may be clocked at most twice the hold uncertainty off the spine's. The
# routed top's ECO delays an early partition's clock pin by buffers that added 0.094 ns at the
# slow corner and 0.041 ns at the fast, with their wires, on the routed top of release 1.2.
set boundary_skew_limit 0.1
set balance_buffer sg13g2_buf_8
set balance_buffer_delay(slow) 0.094
set balance_buffer_delay(fast) 0.041

# Routing layers. The top's long buses share TopMetal2 with its straps.
set signal_layers(ibe_channel) Metal2-TopMetal1
set signal_layers(ibe_top) Metal2-TopMetal2
set pin_layer(ibe_channel) Metal2
set pin_layer(ibe_top) Metal3
# The top's 286 west pins need two layers within the spine at two tracks apart.
set pin_layers(ibe_top) {Metal3 Metal5}

# Global routing capacity held back for detailed routing, as IHP needs at the partition's
# density. The top keeps less back, because its spine carries long wires past few cells.
set layer_adjustments(ibe_channel) {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set layer_adjustments(ibe_top) {Metal2 0.3 Metal3 0.2 Metal4-TopMetal2 0.1}
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Partition pins, west to east, in one group on the south edge
set partition_pin_order {
  in_sample shot_start shot_number shot_code
  sample_clk
  cfg_write cfg_address cfg_data rst_n result_valid result_data gain blank
  bist_rst_n bist_enable bist_write bist_read bist_address bist_data
  bist_wide bist_clear bist_fail
  scan_in scan_en test_mode scan_out
}
set partition_pin_span {260.0 760.0}

# Scan
set scan_twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set scan_chains(ibe_channel) {{sample_clk 0 1 2 3}}
set scan_chains(ibe_top) {{sample_clk 16 17 18} {link_clk 19}}

# Synchronizers of each level, listed from its RTL hierarchy by flow/sync_stages.py. The
# first stage of each is its register 'first', whose flops are named <path>.first or
# <path>.first[<bit>], with the suffix that synthesis gives a flop.
set sync_list(ibe_channel) build/sync/ibe_channel.txt
set sync_list(ibe_top) build/sync/ibe_top.txt

# Read a level's list of synchronizers into a dict of path to module
proc read_sync_list {file} {
  if {![file exists $file]} {
    error "no list of synchronizers $file"
  }
  set handle [open $file]
  set paths [dict create]
  set stated -1
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^# ([0-9]+) synchronizers } $line -> count]} {
      set stated $count
    } elseif {[regexp {^([^ #]+) (ibe_sync|ibe_reset_sync)$} $line -> path module]} {
      dict set paths $path $module
    } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
      close $handle
      error "$file: line not understood: $line"
    }
  }
  close $handle
  if {$stated != [dict size $paths]} {
    error "$file: states $stated synchronizers and lists [dict size $paths]"
  }
  return $paths
}

# The synchronizer path of a first-stage flop's name, or "" for any other flop
proc sync_first_path {paths name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(.+)\.first(\[[0-9]+\])?(\$.*)?$} $name -> path]} {
    if {[dict exists $paths $path]} {
      return $path
    }
  }
  return ""
}

# The first-stage flops of a block, as a dict of instance name to synchronizer path. Every
# listed synchronizer must have at least one, or the list and the layout disagree.
proc sync_first_flops {block paths} {
  set flops [dict create]
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      set path [sync_first_path $paths [$inst getName]]
      if {$path ne ""} {
        dict set flops [$inst getName] $path
        dict incr seen $path
      }
    }
  }
  foreach path [dict keys $paths] {
    if {![dict exists $seen $path]} {
      error "synchronizer $path has no first-stage flop in the layout"
    }
  }
  return $flops
}

# Partition views for the top
set partition_lef build/pnr/ibe_channel/ibe_channel.lef
proc partition_lib {corner} {
  return build/pnr/ibe_channel/ibe_channel_$corner.lib
}

# The kit's SRAM views
proc sram_lef {master} {
  return $::kit/sg13g2_sram/lef/$master.lef
}
proc sram_lib {master corner} {
  return $::kit/sg13g2_sram/lib/${master}_$::sram_corner($corner).lib
}

# Read the LEF views of the level
proc read_physical {} {
  global tech_lef cell_lef srams design partition_lef
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $srams($design) {
    read_lef [sram_lef $master]
  }
  if {$design eq "ibe_top"} {
    read_lef $partition_lef
  }
}

# Read the timing views of one corner
proc read_views {corner} {
  read_corner_views [list $corner]
}

# Read the timing views of several corners in one session, for repair across them
proc read_corner_views {corners} {
  global kit srams design cell_corner sram_corner cell_library_dir
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_library_dir/sg13g2_stdcell_$cell_corner($corner).lib
    foreach master $srams($design) {
      read_liberty -corner $corner [sram_lib $master $corner]
    }
    if {$design eq "ibe_top"} {
      read_liberty -corner $corner [partition_lib $corner]
    }
  }
}

# Wire estimates and routed extraction
source flow/rc.tcl

# Save a stage for the next one and for other tools
proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
  puts "saved $results/$name"
}

# Find the instances of a master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Add a cell beside a west pin to the front-end guide, which keeps other cells out of the west end
proc join_front_end_guide {inst} {
  set group [[ord::get_db_block] findGroup front_end]
  if {$group eq "NULL"} {
    error "no front_end guide for [$inst getName]"
  }
  $group addInst $inst
}

# Snap a coordinate to a grid that starts at origin
proc snap {value origin pitch direction} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [format %.3f [expr {$origin + $steps * $pitch}]]
}

# Remove row segments too short to be sure of crossing a TopMetal1 strap of each net
proc remove_short_rows {} {
  global strap_pitch strap_width strap_spacing
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set shortest [expr {($strap_pitch + 2 * $strap_width + $strap_spacing) * $dbu}]
  set removed 0
  foreach row [$block getRows] {
    if {[[$row getBBox] dx] < $shortest} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "rows: $removed segments shorter than [expr {$shortest / $dbu}] um removed"
}

# Block placement around a macro inside the core, narrower on its pin side
proc keep_out {inst margin pin_margin} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set lx [expr {[$box xMin] / $dbu - $margin}]
  set ux [expr {[$box xMax] / $dbu + $margin}]
  # SRAM pins lie on the master's south edge, which MX turns north
  if {[$inst getOrient] eq "MX"} {
    set ly [expr {[$box yMin] / $dbu - $margin}]
    set uy [expr {[$box yMax] / $dbu + $pin_margin}]
  } else {
    set ly [expr {[$box yMin] / $dbu - $pin_margin}]
    set uy [expr {[$box yMax] / $dbu + $margin}]
  }
  set lx [expr {max($lx, [$core xMin] / $dbu)}]
  set ly [expr {max($ly, [$core yMin] / $dbu)}]
  set ux [expr {min($ux, [$core xMax] / $dbu)}]
  set uy [expr {min($uy, [$core yMax] / $dbu)}]
  create_blockage -region [list $lx $ly $ux $uy]
}
