# Scan flop swap

# Find the scan enable
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "port scan_en has no net"
}

# Replace each flop by its twin under the same name, pin for pin
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $old_master]} {
    incr kept
    continue
  }
  if {![info exists scan_twin($old_master)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($old_master)] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en_net
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins, $kept already scan flops"
