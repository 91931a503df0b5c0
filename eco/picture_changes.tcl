# Picture of the ECO's cells

source flow/settings.tcl
read_physical
read_def $results/7_route.def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the box around the cells that the ECO added
set boxes {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_PREFIX)* [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $boxes]} {
  error "picture: no cell named $::env(ECO_PREFIX)*"
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set margin [expr {10.0 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {$value / $dbu}}]
puts "picture: [llength $boxes] ECO cells within [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Draw that box with the ECO's cells highlighted, and the supply and signal nets hidden
select -type Inst -name $::env(ECO_PREFIX)* -highlight 0
set width [expr {[lindex $area 2] - [lindex $area 0]}]
save_image -area $area -resolution [expr {$width / 1024.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Layers/Metal1 false} \
  $results/7_route_changes.png
puts "picture: $results/7_route_changes.png"
