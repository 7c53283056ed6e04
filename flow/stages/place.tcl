# Placement stage

set stage place
set previous_stage floorplan
source flow/stages/load.tcl
file mkdir $build/reports

# Shift paths beside the functional ones
source flow/stages/shift.tcl

# Port buffers, which keep the inside loads off the ports and drive the wires outside
# A level that sets port_buffers_kept has later repairs keep them too.
if {[info exists port_buffers_kept]} { keep_port_buffers $port_buffers_kept }
buffer_ports

# Spare cells on their grid, fixed ahead of placement
source flow/stages/spares.tcl
add_spares [ord::get_db_block] $spare_pitch $spare_channel [expr {[info exists spare_regions] ? $spare_regions : {}}]

# First global placement, timed against the clock tree still to come
set place_options [expr {[info exists place_routability] && $place_routability ? {-routability_driven} : {}}]
global_placement -timing_driven -virtual_cts -density $place_density {*}$place_options

# Spare flops and clock gates on the clock of the flops around them, then scan chains by location, which take the
# spare flops into their domain's chains
source flow/scan/trace.tcl
clock_spares [ord::get_db_block]
source flow/scan/stitch.tcl

# Buffer each scan input that the chains join straight to their first flop
# The ports were buffered ahead of stitching, while these inputs still drove nothing.
set db_block [ord::get_db_block]
foreach port [get_ports scan_in*] {
  set net [[$db_block findBTerm [get_full_name $port]] getNet]
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {![llength $cells] || [llength [lsearch -all -inline -not -glob $cells BUF*]] == 0} continue
  set chain [regsub -all {\D} [get_full_name $port] ""]
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_$chain
  puts "place: buffered [get_full_name $port]"
}
global_connect

# Repair slew, load and fanout, the shift enable's tree included, then setup at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup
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
