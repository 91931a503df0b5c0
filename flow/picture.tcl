# Layout picture

source flow/settings.tcl
set stage $::env(STAGE)

# Read the stage as DEF
read_physical
read_def $results/$stage.def

# Draw the whole outline with the supply nets and Metal1 hidden, so that cells and macros show.
# The top is drawn wider, or its few cells vanish between the partitions.
set pixels [dict get {ibe_channel 512 ibe_top 1024} $design]
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
# Once routed, the signal wires are hidden too, and the clock nets show the trees.
set options [list {Nets/Power false} {Nets/Ground false} {Layers/Metal1 false} \
  {Misc/Instances/Pins false} {Misc/Regions false}]
if {[string match {[5-7]_*} $stage]} {
  lappend options {Nets/Signal false}
}
save_image -resolution [expr {$width / $pixels}] \
  {*}[concat {*}[lmap option $options {list -display_option $option}]] \
  $results/$stage.png
puts "picture: $results/$stage.png"
