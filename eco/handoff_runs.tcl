# Sign-off runs of release 1.1 in the hand-off manifest

package require json
lassign $argv manifest_file tree

# Hash one file
proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

# The ECO's runs name each layout by its path from the project's root, which is the copy's path
set judged {}
foreach level {ibe_channel ibe_top} {
  set file [open $tree/build/signoff/$level/report.json]
  set report [json::json2dict [read $file]]
  close $file
  set layout $tree/build/pnr/$level/final.def
  if {[dict exists $report inputs $layout] && [dict get $report inputs $layout] eq [sha256 $layout]} {
    lappend judged $level
    puts "handoff runs: $level sign-off run judged $layout"
  } else {
    puts "handoff runs: $level sign-off run did not judge $layout"
  }
}

# Mark the rows of each level whose run judged its layout
set file [open $manifest_file]
set lines [split [string trimright [read $file] \n] \n]
close $file
set rows {}
foreach line $lines {
  set fields [split $line \t]
  if {[llength $fields] > 2 && [lindex $fields 1] in $judged} {
    set line [string map {"of another layout" "of this layout"} $line]
  }
  lappend rows $line
}
set file [open $manifest_file w]
puts $file [join $rows \n]
close $file
if {[llength $judged] != 2} {
  puts "handoff runs: FAIL, [expr {2 - [llength $judged]}] levels without a sign-off run of their layout"
  exit 1
}
