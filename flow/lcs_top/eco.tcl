# lcs_top repair on the routed top

# Time the routed wires at both corners on sign-off's extraction
# make extracts the routed layout's DEF with the rules and via resistance that sign-off uses (flow/stages/extract.tcl)
# ahead of this stage, so that this repair and sign-off read the same parasitics. The router's own extraction gave
# some clock nets a quarter more or less capacitance than sign-off's, which cost release 1.1 a 10 ps allowance here.
read_spef $build/route_signoff.spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { set unannotated "?" }
puts "eco: read $build/route_signoff.spef, $unannotated drivers left unannotated"
puts "eco: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps on extracted wires"

# Repair only a miss of the margins, then legalize and route the changed nets again
# A repair on a layout that meets them would still resize cells and reroute their nets for no gain. Hold repair
# mends only the ends under its margin, where padding the others as well cost about 300 buffers.
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $eco_hold_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin {*}[hold_repair_options 1]
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
}
