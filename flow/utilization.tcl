# Utilization of the core

# Find the core that the floorplan made, from the die and the margins of the level. A DEF
# carries no core, and the rows that stand for it leave out the SRAM bands.
proc planned_core_area {} {
  global design site_width row_height edge_margin
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  if {$design eq "ibe_channel"} {
    set margin_x [expr {10 * $site_width}]
    set margin_y $row_height
  } else {
    set margin_x [snap $edge_margin 0 $site_width up]
    set margin_y [snap $edge_margin 0 $row_height up]
  }
  set width [expr {[$die dx] / $dbu - 2 * $margin_x}]
  set height [expr {floor(([$die dy] / $dbu - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
  return [expr {$width * $height}]
}

# Measure cells and SRAMs over the core less the partition footprints. Sign-off's own
# figure takes the bounding box and counts the partitions, so it cannot stand in here.
proc design_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [planned_core_area]
  set cell_area 0.0
  set sram_area 0.0
  set partition_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match RM_IHPSG13_* [$master getName]]} {
      set sram_area [expr {$sram_area + $area}]
    } elseif {[$master isBlock]} {
      set partition_area [expr {$partition_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free_area [expr {$core_area - $partition_area}]
  set utilization [expr {($cell_area + $sram_area) / $free_area}]
  puts [format "utilization: %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2, partitions %.0f um2)" \
    [expr {100.0 * $utilization}] $cell_area $sram_area $core_area $partition_area]
  return [dict create utilization $utilization cell_area $cell_area sram_area $sram_area \
    core_area $core_area partition_area $partition_area]
}
