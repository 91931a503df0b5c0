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
save_image -resolution [expr {$width / $pixels}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Regions false} \
  $results/$stage.png
puts "picture: $results/$stage.png"
