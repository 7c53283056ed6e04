# Routing stage

set stage route
set previous_stage cts
set corners {slow fast}
set clock_tree_built 1
source flow/stages/load.tcl
source flow/$block/route.tcl
file mkdir $build/reports
set_propagated_clock [all_clocks]

# Shift paths beside the functional ones
source flow/stages/shift.tcl

# Route globally
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $build/reports/route_congestion.rpt
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose

# Stop ahead of detailed routing if any gcell edge is left over its capacity
# The router may accept such an edge where tracks are still free, but it writes the report only then.
if {[file exists $build/reports/route_congestion.rpt] && [file size $build/reports/route_congestion.rpt] > 0} {
  error "route: global routing overflows, see $build/reports/route_congestion.rpt"
}

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
source flow/stages/hold_classes.tcl
if {![info exists route_hold_missed_only]} { set route_hold_missed_only 0 }
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}[hold_repair_options $route_hold_missed_only]
detailed_placement
global_route -end_incremental

# Reports on global routes
set stage global_route
estimate_parasitics -global_routing
source flow/stages/report.tcl
set stage route

# Route in detail, with antennas repaired by the router
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/route_antennas.txt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
}

# Checks that stop the flow: markers and antennas left by the router
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/route_antennas.txt]
puts "route: $markers markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  write_db $build/route_failed.odb
  error "route: $markers markers and $antennas antenna violations left, see $build/reports/route_drc.rpt"
}

# Database
write_db $build/route.odb
write_def $build/route.def
puts "route: wrote $build/route.odb"
