# Clock tree stage

set stage cts
set previous_stage place
set corners {slow fast}
source flow/stages/load.tcl
file mkdir $build/reports
set db_block [ord::get_db_block]

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew

# Read the constraints again, so that the port budgets count from the built tree
set clock_tree_built 1
read_sdc constraints/$block.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang the SRAM clocks on the register tree
# Each SRAM is clocked through its wrapper's gate, which the tree puts on a register leaf, and a buffer, so the SRAM
# lags the registers. Each gate moves to the parent net of its leaf where that brings the SRAM nearer the mean
# arrival of its clock's registers at the slow corner.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} { error "cts: no clock arrival at $pin" }
  list $clock [expr {($early + $late) / 2}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set pin [get_pins [$inst getName]/clk]
  set source [driver_of [[$inst findITerm clk] getNet]]
  if {[[[$source getInst] getMaster] getName] ni $clock_buffers} { set gate [$source getInst] } else {
    set gate [[driver_of [[[$source getInst] findITerm A] getNet]] getInst]
  }
  set leaf_net [[$gate findITerm CLK] getNet]
  set leaf [driver_of $leaf_net]
  if {$leaf eq "" || [[[$leaf getInst] getMaster] getName] ni $clock_buffers} continue
  lassign [clock_arrival $pin] clock before
  set register_mean [mean_clock_arrival $clock slow]
  [$gate findITerm CLK] connect [[[$leaf getInst] findITerm A] getNet]
  estimate_parasitics -placement
  lassign [clock_arrival $pin] clock after
  if {abs($after - $register_mean) >= abs($before - $register_mean)} {
    [$gate findITerm CLK] connect $leaf_net
    estimate_parasitics -placement
    set after $before
  }
  puts "cts: [$inst getName] clocked at [format %.1f $after] ps (was [format %.1f $before], registers [format %.1f $register_mean])"
}

# Shift paths beside the functional ones
source flow/stages/shift.tcl

# Repair slew, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
source flow/stages/report.tcl

# Database
write_db $build/cts.odb
write_def $build/cts.def
puts "cts: wrote $build/cts.odb"
