# The worst setup paths of a sign-off run, one for each endpoint, with their stages

source flow/settings.tcl
set_thread_count $threads
set run $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set count $::env(COUNT)
set spef_corner(slow) slow_1p08V_125C
set spef_corner(typ) typ_1p20V_25C
set spef_corner(fast) fast_1p32V_m40C
foreach input [list $run/layout/final.odb $run/parasitics/$spef_corner($corner).spef] {
  if {![file isfile $input]} {
    error "worst paths: missing input $input"
  }
}

# The run's layout and extraction, read ahead of the constraints as sign-off reads them
read_views $corner
read_db $run/layout/final.odb
read_spef $run/parasitics/$spef_corner($corner).spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# One line a path, worst first: slack, start, end and the cells on the data path
set figures [open $::env(FIGURES) w]
puts $figures [format "setup %.4f" [worst_slack -max]]
set paths {}
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set stages 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
      incr stages
    }
  }
  lappend paths [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] $stages]
}
set listed 0
foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {
  puts $figures [format "path %.4f %s %s %d" {*}$path]
  incr listed
}
puts $figures done
close $figures
if {$listed == 0} {
  error "worst paths: no path found"
}
puts "worst paths: $listed paths of $run at $corner"
