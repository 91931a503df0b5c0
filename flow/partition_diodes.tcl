# Partition pin diodes

# Put a diode beside every partition input and beside every gate that a partition output
# drives. The abstract carries no antenna areas, so the router cannot see the gates and
# drivers inside the partition that a long top net ends on.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes dbu site_width row_height
  set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round([snap $x 0 $site_width down] * $dbu)}] \
    [expr {round([snap $y 0 $row_height down] * $dbu)}]
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach partition [instances_of ibe_channel] {
  set box [$partition getBBox]
  set north [expr {[$partition getOrient] eq "MX"}]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set y [expr {$north ? [$box yMax] / $dbu + $partition_keepout : [$box yMin] / $dbu - $partition_keepout - $row_height}]
      add_diode $net [expr {[$pin xMin] / $dbu}] $y
    } else {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          set location [$inst getLocation]
          add_diode $net [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]
        }
      }
    }
  }
}
global_connect
detailed_placement
puts "antenna: $diodes diodes at partition pins and the gates they drive"
