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

# Inputs timed on core_clk keep more hold margin, for flat timing
# Port budgets count from the mean clock arrival at the registers. The top's own timing sees only its registers, but
# flat timing also sees the partitions' ones, which core_clk reaches earlier. In the flat timing of release 1.3's
# record run (de23fa2) at FF, the mean over both levels was 272.5 ps against 281.8 ps over the top's registers, so
# the reference of these ports moved 9.3 ps earlier, and mat_ready's hold into u_matrix_store.mat_valid read +4.5 ps
# flat against +12.95 ps at the top's sign-off. This repair reads those ports' minimum delays 10 ps earlier than the
# constraints give them. dfe_clk and reg_clk clock no partition register, so their references stay put.
set flat_port_shift 10
set core_reference [at_mean_arrival core_clk]
# Scan chains 0 to 26 run on core_clk; their inputs have a hold check in the shift mode, which shift.tcl adds here.
set core_inputs mat_ready
for {set chain 0} {$chain < 27} {incr chain} { lappend core_inputs "scan_in\[$chain\]" }
set_input_delay {*}$core_reference -min -$flat_port_shift -add_delay [get_ports $core_inputs]
puts "eco: [llength $core_inputs] core_clk inputs read $flat_port_shift ps early for hold, hold now [format %.1f [worst_slack -min]] ps"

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
