# Abstract and timing view of a routed block

set stage views
set previous_stage final
set corner $::env(CORNER)
set port_drivers 0
set clock_tree_built 1
source flow/stages/load.tcl
file mkdir $build/views
set_propagated_clock [all_clocks]

# Keep the arcs of both modes
# The shift enable is left free, so that the view holds the scan arcs too. The top's case analysis picks the mode.
unset_case_analysis [get_ports scan_en]

# Timing view of this corner, on the extracted wires
read_spef $build/final.spef
write_timing_model -library_name ${block}_$corner $build/views/${block}_$corner.lib
puts "views: wrote $build/views/${block}_$corner.lib"

# Abstract, once
# The block owns every layer up to its supply pins, so the abstract blocks them whole and the top routes over it on M7 alone.
if {$corner eq "slow"} {
  set db_block [ord::get_db_block]
  set die [$db_block getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $db_block [[ord::get_db_tech] findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build/views/$block.lef
  puts "views: wrote $build/views/$block.lef"
}
