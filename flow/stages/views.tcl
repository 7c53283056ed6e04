# Abstract and timing view of a placed block

set stage views
set previous_stage place
set corner $::env(CORNER)
set port_drivers 0
source flow/stages/load.tcl
file mkdir $build/views

# Clock tree for the views alone
# Without it the views would carry the delay and slew of one unbuffered clock net to every register.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew
estimate_parasitics -placement

# Timing view of this corner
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
