# lcs_part scan shift mode

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their delays carry 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram_256x64}]

# Drivers and loads
# Timing views are written without drivers, since the view would count the driver into every arc
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Partition ports
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set inputs [get_ports {core_rst_n smp_* exp_* bist_start}]
set outputs [get_ports {peak_* dump_* stat_* bist_done bist_fail}]
set_input_delay {*}$core_edge -max 444 $inputs
set_input_delay {*}$core_edge -min 0 $inputs
set_output_delay {*}$core_edge -max 444 $outputs
set_output_delay {*}$core_edge -min 0 $outputs

# Scan chains
set_input_delay {*}$core_edge -max 3000 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Scan enable
# The enable is left free with the scan ports' budget, so that its change is timed at every scan flop and clock gate.
set_input_delay {*}$core_edge -max 3000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
