# Finishing stage

set stage finish
set previous_stage route
set corners {slow fast}
set clock_tree_built 1
source flow/stages/load.tcl
source flow/$block/route.tcl
file mkdir $build/reports
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction_rules $platform/rcx_patterns.rules
set_extraction_rules_file $extraction_rules

# Shift paths beside the functional ones
source flow/stages/shift.tcl

# Repair on extracted wires
source flow/$block/eco.tcl

# Fill every row, with fillers of each threshold's implant
# Plain fillers are used, since decap cells placed after routing can break spacing to the wires.
set fillers [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $fillers
global_connect
check_placement

# Checks that stop the flow: router markers, antennas and supplies
drt::check_drc -output_file $build/reports/finish_drc.rpt
set handle [open $build/reports/finish_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $build/reports/finish_antennas.txt]
puts "finish: $markers markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  write_db $build/finish_failed.odb
  error "finish: $markers markers and $antennas antenna violations, see $build/reports/finish_drc.rpt"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "finish: $net is not connected throughout" }
}

# Database, written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v
puts "finish: wrote $build/final.odb"

# Extract and report
# The rules hold one model, so both corners take the same parasitics.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef
source flow/stages/report.tcl
