# Clock tree stage

set stage cts
set previous_stage place
set corners {slow fast}
source flow/stages/load.tcl
file mkdir $build/reports
set db_block [ord::get_db_block]

# Build the tree
estimate_parasitics -placement
# A level may set how many sinks, and over what span, one buffer at the lowest level of the tree drives
set cluster_options {}
if {[info exists clock_cluster_size]} { lappend cluster_options -sink_clustering_size $clock_cluster_size }
if {[info exists clock_cluster_diameter]} { lappend cluster_options -sink_clustering_max_diameter $clock_cluster_diameter }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew {*}$cluster_options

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

# Clock the SRAMs ahead of their drivers where hold needs it
# An SRAM takes its inputs 50 ps after its clock, more than a register and a gate ahead of it take, so every input
# of a late-clocked SRAM needs hold buffers. Where the level asks for it, each SRAM's gate moves up the tree a
# level at a time while that raises the least of its margins: hold and setup at its inputs and from its outputs.
proc sram_margin {inst} {
  set hold 1e9
  set setup 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_name [get_property $pin liberty_port]] eq "clk"} continue
    set hold [expr {min($hold, [get_property $pin slack_min] - $::hold_margin)}]
    set setup [expr {min($setup, [get_property $pin slack_max] - $::setup_margin)}]
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set hold [expr {min($hold, [get_property $pin slack_min] - $::hold_margin)}]
    set setup [expr {min($setup, [get_property $pin slack_max] - $::setup_margin)}]
  }
  list [expr {min($hold, $setup)}] $hold $setup
}
if {[info exists sram_clock_levels]} {
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set source [driver_of [[$inst findITerm clk] getNet]]
    if {[[[$source getInst] getMaster] getName] ni $clock_buffers} { set gate [$source getInst] } else {
      set gate [[driver_of [[[$source getInst] findITerm A] getNet]] getInst]
    }
    lassign [sram_margin $inst] margin hold setup
    set start "hold [format %.1f $hold], setup [format %.1f $setup]"
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
      set net [[$gate findITerm CLK] getNet]
      set driver [driver_of $net]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} break
      [$gate findITerm CLK] connect [[[$driver getInst] findITerm A] getNet]
      estimate_parasitics -placement
      lassign [sram_margin $inst] trial hold setup
      if {$trial <= $margin} {
        [$gate findITerm CLK] connect $net
        estimate_parasitics -placement
        break
      }
      set margin $trial
    }
    lassign [sram_margin $inst] margin hold setup
    puts "cts: [$inst getName] margins hold [format %.1f $hold], setup [format %.1f $setup] ps (were $start)"
  }
}

# Scan chains in order of clock arrival, where the level asks for it
if {[info exists scan_order_bin]} { source flow/scan/reorder.tcl }

# Shift paths beside the functional ones
source flow/stages/shift.tcl

# Repair slew, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
source flow/stages/hold_classes.tcl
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
