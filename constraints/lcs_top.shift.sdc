# lcs_top scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name dfe_clk -period 10000 [get_ports dfe_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks dfe_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk dfe_clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their delays carry 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]

# Drivers and loads
# Timing views are written without drivers, since the view would count the driver into every arc
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set dfe_edge [at_mean_arrival dfe_clk]
set reg_edge [at_mean_arrival reg_clk]

# Functional ports
set_input_delay {*}$dfe_edge 0 [get_ports {rx_tdata* rx_tvalid rx_tlast slot_trigger}]
set_output_delay {*}$dfe_edge 0 [get_ports {rx_tready probe_*}]
set_input_delay {*}$reg_edge 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$reg_edge 0 [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$core_edge 0 [get_ports mat_ready]
set_output_delay {*}$core_edge 0 [get_ports {mat_data* mat_valid mat_last}]

# The functional ports carry nothing while the chains shift, so they are bounded like asynchronous ones, to 2 ns,
# and have no hold check.
set_max_delay -ignore_clock_latency 2000 -from [get_ports {rx_tdata* rx_tvalid rx_tlast slot_trigger csr_req csr_write csr_addr* csr_wdata* mat_ready}]
set_max_delay -ignore_clock_latency 2000 -to [get_ports {rx_tready probe_* csr_ack csr_rdata* mat_data* mat_valid mat_last}]
set_false_path -hold -from [get_ports {rx_tdata* rx_tvalid rx_tlast slot_trigger csr_req csr_write csr_addr* csr_wdata* mat_ready}]
set_false_path -hold -to [get_ports {rx_tready probe_* csr_ack csr_rdata* mat_data* mat_valid mat_last}]

# Scan ports, by the clock of each chain
# Chains 0 to 26 run on core_clk, 27 and 28 on dfe_clk and 29 on reg_clk.
set chain_clock {}
for {set chain 0} {$chain < 30} {incr chain} {
  dict set chain_clock $chain [expr {$chain < 27 ? $core_edge : ($chain < 29 ? $dfe_edge : $reg_edge)}]
}
dict for {chain edge} $chain_clock {
  set_input_delay {*}$edge -max 3000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$edge -max 3000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# Scan enable
# The tester drives the enable and all three clock ports from one 100 MHz clock, and changes the enable within the
# scan ports' 3.0 ns. A virtual clock stands for the tester's, at the mean arrival of core_clk at its registers, so
# that every scan flop and clock gate of both levels times the enable against its own clock edge and no launch of it
# counts as a crossing.
create_clock -name scan_clk -period 10000
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_clock_latency [mean_clock_arrival core_clk] [get_clocks scan_clk]
set_input_delay -clock scan_clk -max 3000 [get_ports scan_en]
set_input_delay -clock scan_clk -min 0 [get_ports scan_en]

# Resets
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$dfe_edge 0 [get_ports dfe_rst_n]
set_input_delay {*}$reg_edge 0 [get_ports reg_rst_n]

# The three resets are asynchronous and pass through reset synchronizers, so they keep the functional bounds
# and have no hold check.
set_max_delay -ignore_clock_latency 888 -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports {dfe_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n dfe_rst_n reg_rst_n}]

# Crossings between core_clk and dfe_clk
# The crossings keep their functional bounds in this mode and have no hold check.
set_max_delay -ignore_clock_latency 888 -from [get_clocks dfe_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888 -from [get_clocks core_clk] -to [get_clocks dfe_clk]
set_false_path -hold -from [get_clocks dfe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dfe_clk]

# Crossings between reg_clk and core_clk
# The crossings keep their functional bounds in this mode and have no hold check.
set_max_delay -ignore_clock_latency 888 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Crossings between reg_clk and dfe_clk
# The crossings keep their functional bounds in this mode and have no hold check.
set_max_delay -ignore_clock_latency 2000 -from [get_clocks reg_clk] -to [get_clocks dfe_clk]
set_max_delay -ignore_clock_latency 2000 -from [get_clocks dfe_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks dfe_clk]
set_false_path -hold -from [get_clocks dfe_clk] -to [get_clocks reg_clk]
