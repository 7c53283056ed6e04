# Placement stage

set stage place
set previous_stage floorplan
source flow/stages/load.tcl
file mkdir $build/reports

# Shift paths are timed beside the functional ones, so that they get hold repair
unset_case_analysis [get_ports scan_en]

# Port buffers, which keep the inside loads off the ports and drive the wires outside
buffer_ports

# First global placement, timed against the clock tree still to come
global_placement -timing_driven -virtual_cts -density $place_density

# Scan chains by location
source flow/scan/stitch.tcl

# Repair and legal placement
estimate_parasitics -placement
source flow/$block/eco.tcl
detailed_placement

# Reports
estimate_parasitics -placement
source flow/stages/report.tcl

# Checks that stop the flow: unconstrained ends, illegal cells or macros, and supplies left open
if {[file size $build/reports/${stage}_check_setup.txt] > 0} {
  error "place: the constraints leave gaps, see $build/reports/${stage}_check_setup.txt"
}
check_placement
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "place: $net is not connected throughout" }
}

# Database
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
puts "place: wrote $build/place.odb"
