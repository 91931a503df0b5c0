# Stage gate

source flow/settings.tcl
set stage $::env(STAGE)
set_thread_count $threads
read_db $results/$stage.odb
read_corner_views {slow fast}
if {$stage in {7_route 8_antenna}} {
  read_routed {slow fast} $results/$stage
} else {
  set_wire_estimates {slow fast}
}
set ::clock_tree_built [expr {$stage ni {4_place}}]
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Read the misses that signoff/pending accepts for now
set pending {}
set file [open signoff/pending]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)} $line -> key]} {
    lappend pending $key
  }
}
close $file

set failures 0
proc gate {ok item detail} {
  global failures pending design
  set key pnr_${design}_$item
  if {$ok} {
    puts "gate: pass  $item: $detail"
  } elseif {$key in $pending} {
    puts "gate: pending  $item: $detail (listed as $key)"
  } else {
    puts "gate: FAIL  $item: $detail (signoff/pending lists no $key)"
    incr failures
  }
}

# Time the stage on its own wires
if {$stage ni {7_route 8_antenna}} {
  estimate_parasitics -placement
}
set setup [worst_slack -max -corner slow]
gate [expr {$setup >= 0.0}] setup [format "worst setup slack %.3f ns at the slow corner" $setup]
foreach corner {fast slow} {
  set hold [worst_slack -min -corner $corner]
  gate [expr {$hold >= 0.0}] hold_$corner [format "worst hold slack %.3f ns at the $corner corner" $hold]
}

# Transitions, loads and fanout within the SDC's and the library's limits
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set violators [regexp -all -line {VIOLATED} $text]
gate [expr {$violators == 0}] electrical "$violators pins over a transition, load or fanout limit"

# Find endpoints that no constraint reaches. The timer also lists the synchronizer inputs whose
# only bound is a set_max_delay from an unclocked port, so an endpoint counts only if no path
# with a check reaches it.
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set unconstrained 0
foreach {line pin} [regexp -all -inline -line {^\s+(\S+)$} $text] {
  with_output_to_variable paths {report_checks -to [get_pins $pin] -format end}
  if {![string match -nocase "*slack*" $paths]} {
    incr unconstrained
  }
}
gate [expr {$unconstrained == 0}] unconstrained "$unconstrained unconstrained endpoints"

# Check macros and cells for legal places
set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
gate [expr {[llength $unplaced] == 0}] macros "[llength $unplaced] macros unplaced"
set legal [expr {![catch {check_placement} message]}]
gate $legal placement [expr {$legal ? "legal" : $message}]

# Check that every supply pin is on its net and each net is one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
gate [expr {$loose == 0}] supply_pins "$loose supply pins unconnected"
foreach net {VDD VSS} {
  set whole [expr {![catch {check_power_grid -net $net} message]}]
  gate $whole grid_$net [expr {$whole ? "connected" : $message}]
}

# Read the router's violations from the stage's figures
if {[file exists $results/$stage.figures.txt]} {
  set file [open $results/$stage.figures.txt]
  set figures [read $file]
  close $file
  if {[dict exists $figures drc]} {
    gate [expr {[dict get $figures drc] == 0}] drc "[dict get $figures drc] router violations"
  }
}

# Read the nets that the antenna check of the stage listed
set listing $results/$stage.antenna_nets.txt
if {![file exists $listing]} {
  gate 0 antenna "no antenna check of $stage"
} else {
  set file [open $listing]
  set antenna_nets [llength [split [string trim [read $file]] "\n"]]
  close $file
  gate [expr {$antenna_nets == 0}] antenna "$antenna_nets nets break an antenna rule"
}

if {$failures} {
  puts "gate: $design $stage FAIL, $failures items"
  exit 1
}
puts "gate: $design $stage PASS"
