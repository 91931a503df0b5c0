# Antenna check of a routed level

# The router's own check passes nets that end on a partition pin, since it leaves out the
# gate area and the inner ratio that the partition's LEF gives for the pin. OpenROAD's check,
# which sign-off runs, counts them, so this check reads the DEF in OpenROAD.
source flow/settings.tcl
set stage $::env(STAGE)
read_physical
read_def $results/$stage.def

# Check every net and list those that break a rule
set report $results/$stage.antenna.rpt
set count [check_antennas -report_file $report]
set nets {}
set net ""
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    set net $name
  } elseif {[string match "*VIOLATED*" $line] && $net ne "" && $net ni $nets} {
    lappend nets $net
  }
}
close $file
set file [open $results/$stage.antenna_nets.txt w]
foreach net $nets {
  puts $file $net
}
close $file
if {[llength $nets] != $count} {
  puts "antenna: the report lists [llength $nets] nets against a count of $count"
  exit 1
}
puts "antenna: $count nets break an antenna rule in $stage"
