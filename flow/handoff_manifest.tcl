# Hand-off manifest

package require json
set handoff [lindex $argv 0]
set faults {}

# Read the commit of the checkout
set commit [exec git rev-parse HEAD]
set describe [exec git describe --always --dirty]
puts "manifest: commit $commit ($describe)"

# Hash one file
proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

# Describe the sign-off run of a level and whether it judged this layout
proc signoff_run {level} {
  set run build/signoff/$level
  set report_file $run/report.json
  if {![file isfile $report_file]} {
    return "no sign-off run"
  }
  set file [open $report_file]
  set report [json::json2dict [read $file]]
  close $file
  set date [clock format [file mtime $report_file] -format %Y-%m-%dT%H:%M:%SZ -timezone :UTC]
  set layout build/pnr/$level/final.def
  set judged "of another layout"
  if {[dict exists $report inputs $layout] && [dict get $report inputs $layout] eq [sha256 $layout]} {
    set judged "of this layout"
  }
  return "$run [dict get $report verdict], report.json of $date, $judged"
}

# List every view with its corner or mode and the file it is made from
set views {}
foreach level {ibe_channel ibe_top} {
  set short [dict get {ibe_channel channel ibe_top top} $level]
  set layout build/pnr/$level/final.def
  set reference build/synth/sky130/$short/synth.v
  lappend views [list $level/$level.gds $level gds ihp - build/pnr/$level/$level.gds]
  lappend views [list $level/${level}_ihp.v $level netlist ihp - $layout]
  lappend views [list $level/${level}_sky130.v $level netlist sky130 - $reference]
  foreach corner {slow typ fast} {
    lappend views [list $level/${level}_$corner.spef $level spef ihp $corner $layout]
  }
  foreach mode {func shift bist} {
    foreach corner {slow typ fast} {
      lappend views [list $level/${level}_ihp_${mode}_$corner.sdc $level sdc ihp "$mode $corner" $layout]
    }
    lappend views [list $level/${level}_sky130_$mode.sdc $level sdc sky130 $mode $reference]
  }
}
lappend views [list ibe_channel/ibe_channel.lef ibe_channel abstract ihp - build/pnr/ibe_channel/ibe_channel.lef]
lappend views [list ibe_top/ibe_top.lef ibe_top abstract ihp - build/pnr/ibe_top/final.def]
lappend views [list ibe_top/ibe_top_scan_chains.tsv ibe_top scan_chains ihp - build/pnr/ibe_top/final.def]
foreach view {func_slow func_typ func_fast shift_slow shift_fast bist_slow bist_fast} {
  lappend views [list ibe_top/ibe_top_$view.lib ibe_top liberty ihp [string map {_ { }} $view] build/pnr/ibe_top/final.def]
}
foreach corner {slow typ fast} {
  lappend views [list ibe_channel/ibe_channel_$corner.lib ibe_channel liberty ihp $corner \
    build/pnr/ibe_channel/ibe_channel_$corner.lib]
}

# Check each view and write its row
set signoff(ibe_channel) [signoff_run ibe_channel]
set signoff(ibe_top) [signoff_run ibe_top]
set rows {}
foreach view $views {
  lassign $view name level kind kit corner_or_mode made_from
  set path $handoff/$name
  if {![file isfile $path] || [file size $path] == 0} {
    lappend faults "$name is missing or empty"
    continue
  }
  if {$kind eq "sdc"} {
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*source\s.*$} $text line]} {
      lappend faults "$name sources a file: $line"
    }
  }
  set run [expr {$kit eq "ihp" ? $signoff($level) : "no sign-off run"}]
  lappend rows [join [list $name $level $kind $kit $corner_or_mode [file size $path] [sha256 $path] \
    $made_from [sha256 $made_from] $commit $describe $run] \t]
  puts "manifest: $name"
}

# Write the manifest only when every view is in place
if {[llength $faults]} {
  foreach fault $faults {
    puts "manifest: FAIL  $fault"
  }
  exit 1
}
set file [open $handoff/manifest.tsv.part w]
puts $file "# numbat-ibe release $::env(RELEASE), commit $commit ($describe)"
puts $file [join {file level view kit corner_or_mode bytes sha256 made_from made_from_sha256 commit describe signoff} \t]
puts $file [join $rows \n]
close $file
file rename -force $handoff/manifest.tsv.part $handoff/manifest.tsv
puts "manifest: $handoff/manifest.tsv, [llength $rows] views"
puts "manifest: ibe_channel sign-off: $signoff(ibe_channel)"
puts "manifest: ibe_top sign-off: $signoff(ibe_top)"
