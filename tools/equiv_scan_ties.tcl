# Scan data ties on a netlist copy

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh tools/equiv_scan_ties.tcl NETLIST COPY SCAN_ENABLE_PORT"
  exit 1
}
lassign $argv source copy enable_port

set file [open $source]
set text [read $file]
close $file

# Read the buffers and inverters by output, and the scan flops with their pins
set pattern {\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);}
set buffers [dict create]
set scan_flops {}
foreach {match_range cell_range name_range body_range} [regexp -all -indices -inline $pattern $text] {
  set cell [string range $text {*}$cell_range]
  set name [string range $text {*}$name_range]
  set body [string range $text {*}$body_range]
  set pins [dict create]
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $pin $net
  }
  if {[regexp {^sg13g2_(buf|inv)_\d+$} $cell -> kind]} {
    set output [expr {$kind eq "buf" ? "X" : "Y"}]
    if {![dict exists $pins $output] || ![dict exists $pins A]} {
      puts stderr "equiv_scan_ties: $name ($cell) has no input or output"
      exit 1
    }
    dict set buffers [dict get $pins $output] [list $kind [dict get $pins A]]
  } elseif {[string match sg13g2_sdf* $cell]} {
    lappend scan_flops [list $cell $name $pins $body_range]
  }
}

# Follow a net back through buffers and inverters to where it starts, counting inversions
proc trace_back {net} {
  upvar buffers buffers
  set inversions 0
  set steps 0
  while {[dict exists $buffers $net]} {
    lassign [dict get $buffers $net] kind net
    if {$kind eq "inv"} {incr inversions}
    if {[incr steps] > 100} {return [list loop 0]}
  }
  return [list $net $inversions]
}

# Tie the scan data input of each scan flop whose enable equals the scan enable port. Held at 0,
# that port selects D in every such flop, so the scan data input is never read.
set tied 0
set refused {}
set edits {}
foreach flop $scan_flops {
  lassign $flop cell name pins body_range
  if {![dict exists $pins SCE] || ![dict exists $pins SCD]} {
    lappend refused "$name ($cell): no SCE or SCD pin"
    continue
  }
  lassign [trace_back [dict get $pins SCE]] start inversions
  if {$start ne $enable_port || $inversions % 2} {
    lappend refused "$name: SCE starts at $start through $inversions inversions"
    continue
  }
  lappend edits $name $body_range
  incr tied
}

# Refuse the copy unless every scan flop follows the port
if {[llength $refused]} {
  foreach line [lrange $refused 0 19] {
    puts "equiv_scan_ties: $line"
  }
  puts "equiv_scan_ties: [llength $refused] scan flops do not follow $enable_port, no copy written"
  exit 1
}
if {$tied == 0} {
  puts "equiv_scan_ties: no scan flop found in $source"
  exit 1
}

# Rewrite each flop's SCD connection, from the end of the text back
foreach {body_range name} [lreverse $edits] {
  set body [string range $text {*}$body_range]
  set count [regsub {\.SCD\(\s*[^()]*?\s*\)} $body {.SCD(1'b0)} body]
  if {$count != 1} {
    puts "equiv_scan_ties: $name has $count SCD connections"
    exit 1
  }
  set text [string replace $text {*}$body_range $body]
}

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "equivalence: scan data tied to 0 at $tied scan flops, whose enable follows $enable_port"
