# lcs_part repair on the routed block

# Time the routed wires at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/reports/eco.spef
read_spef $build/reports/eco.spef
puts "eco: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps on extracted wires"

# Repair only a miss of the margins, then legalize and route the changed nets again
# A repair on a layout that meets them would still resize cells and reroute their nets for no gain. Hold repair
# mends only the ends under its margin, where padding the others as well cost about 500 buffers for 4 misses.
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $eco_hold_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin {*}[hold_repair_options 1]
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
}
