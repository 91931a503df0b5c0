# Synthesis with stages

# Take the stages folder off the words and pass the rest on
set stages_folder ""
set words {}
foreach word $argv {
  if {[string match stages=* $word]} {
    set stages_folder [string range $word 7 end]
  } else {
    lappend words $word
  }
}
if {$stages_folder eq ""} {
  error "usage: gatesyn tools/equiv_synth.tcl ihp|sky130 channel|top out=FOLDER stages=FOLDER"
}
set argv $words

# Add the stages to the build. They guide the equivalence check and leave the netlist as it is.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::stages_folder
}

# Hold the build to three threads
rename set_thread_count set_thread_count_plain
proc set_thread_count {count} {
  set_thread_count_plain [expr {min($count, 3)}]
}

source tools/synth.tcl
