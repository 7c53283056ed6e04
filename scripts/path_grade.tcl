# Worst setup path at a faster threshold grade

set stage grade
set previous_stage final
set corners {slow}
set clock_tree_built 1
source flow/stages/load.tcl
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Worst path as routed
set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
set endpoint [get_property $path_end endpoint]
set before [get_property $path_end slack]
puts "grade: worst setup [format %.1f $before] ps at [get_full_name $endpoint]"

# Swap every cell of the data path to its SLVT twin of the same size
set swapped 0
set counts {}
foreach point [get_property $path_end points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
  set instance [get_property $pin instance]
  set master [get_name [get_property $instance cell]]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} continue
  set twin [get_lib_cells */${base}_ASAP7_75t_SL]
  if {[llength $twin] == 0} { error "grade: no SLVT twin of $master" }
  replace_cell $instance [lindex $twin 0]
  dict incr counts $vt
  incr swapped
}
puts "grade: $swapped cells swapped to SLVT ([join [lmap {vt count} $counts {list $count $vt}] {, }])"

# Same endpoint after the swap
set after [get_property [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0] slack]
puts "grade: setup at that endpoint [format %.1f $after] ps, [format %+.1f [expr {$after - $before}]] ps"
report_checks -path_delay max -to $endpoint -fields {fanout} -digits 1
