# Output ports off a netlist copy

if {[llength $argv] < 3} {
  puts stderr "usage: tclsh tools/equiv_ports.tcl NETLIST COPY PORT.."
  exit 1
}
lassign $argv source copy
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# Find the port list of the first module
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text header list]} {
  puts stderr "equiv_ports: no module header in $source"
  exit 1
}
lassign $list first last
set names {}
foreach name [split [string range $text $first $last] ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend names $name
  }
}

# Drop the ports from the list
set text [string replace $text $first $last "\n    [join $names ",\n    "]"]

# Keep their nets as wires, so that the cells that drive them stay connected
foreach port $ports {
  set pattern "\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+[string map {[ \\[ ] \\] . \\.} $port]\\s*;"
  if {![regsub $pattern $text "\n\\1wire\\2 $port;" text]} {
    puts stderr "equiv_ports: no output $port in $source"
    exit 1
  }
  puts "equivalence: port $port taken off the netlist copy"
}

set file [open $copy w]
puts -nonewline $file $text
close $file
