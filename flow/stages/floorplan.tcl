# Floorplan stage

set stage floorplan
source flow/stages/load.tcl

# Die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros, taps, grid and pins of the block
source flow/$block/floorplan.tcl

# Scan flops
source flow/scan/swap.tcl

# Database
write_db $build/floorplan.odb
write_def $build/floorplan.def
puts "floorplan: wrote $build/floorplan.odb"
