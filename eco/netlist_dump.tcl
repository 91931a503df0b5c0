# Netlist of a routed database for the ECO's comparison

set start $::env(START)
set dump $::env(DUMP)
read_db $start
set block [ord::get_db_block]

# Write each instance with its signal pins, then the ports
set file [open $dump w]
foreach inst [$block getInsts] {
  puts $file [list I [$inst getName] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      puts $file [list P [[$iterm getMTerm] getName] [$net getName]]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $file [list T [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]]
}
close $file
puts "netlist dump: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports in $dump"
