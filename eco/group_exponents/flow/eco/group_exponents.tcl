# Group exponents in the matrix header, an ECO on the routed top

# The routed top of release 1.1, with its constraints and tree settings
set stage eco
set previous_stage final
set corners {slow fast}
set clock_tree_built 1
source flow/stages/load.tcl
source flow/$block/route.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set extraction_rules $platform/rcx_patterns.rules
set_extraction_rules_file $extraction_rules
source flow/stages/shift.tcl
source flow/scan/trace.tcl

# Everything of the ECO goes into its own folder
set build build/lcs_top_eco
file mkdir $build/reports
set db [ord::get_db]
set db_block [ord::get_db_block]

# Free the sites; the rows are filled again after routing
set fillers_removed 0
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers_removed }
}
remove_fillers
puts "eco: $fillers_removed fillers removed"
set start_insts [$db_block getInsts]
set start_nets [$db_block getNets]

# Pins of every net at the start, to find the nets that the change touches
proc pin_names {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set start_pins [dict create]
foreach net $start_nets {
  dict set start_pins [$net getName] [pin_names $net]
}
puts "eco: [llength $start_insts] instances and [llength $start_nets] nets in the routed top"

# Registers by the names that synthesis gave them, without its suffix
set register_of [dict create]
foreach inst $start_insts {
  if {[is_flop $inst] && [regexp {^(.*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} [$inst getName] -> base]} {
    dict set register_of [string map {\\ {}} $base] $inst
  }
}

# The database keeps the netlist's escapes before the brackets of a name
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc register {name} {
  if {![dict exists $::register_of $name]} { error "eco: no register $name" }
  dict get $::register_of $name
}

proc complement_of {name} {
  output_net $::db_block [register $name]
}

# The clock gate behind a register, through the buffers of its gated branch
proc clock_gate_of {name} {
  set source [source_of [[[register $name] findITerm CLK] getNet]]
  set inst [$source getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} { error "eco: $name has no clock gate" }
  return $inst
}

# New cells and nets, each listed for placement and the record
set new_cells {}
set new_nets {}
set new_registers {}
set new_gates {}

proc add_cell {master name} {
  set cell [odb::dbInst_create $::db_block [$::db findMaster $master] [database_name $name]]
  if {$cell eq "NULL"} { error "eco: could not add $name ($master)" }
  lappend ::new_cells $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create $::db_block [database_name $name]]
  lappend ::new_nets $net
  return $net
}

# Connect a new cell: pin net pin net ..., with its output on a new net named after it and the output pin
proc wire {cell output output_net args} {
  foreach {pin net} $args {
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$cell getName] has no pin $pin" }
    $iterm connect $net
  }
  if {$output eq ""} { return "" }
  if {[string match *dbNet* $output_net]} {
    set net $output_net
  } else {
    set net [add_net "${output_net}_[string tolower $output]"]
  }
  [$cell findITerm $output] connect $net
  return $net
}

# Scan flop of the same kind as the top's own, with its test enable from a buffer of the neighbours' enable
proc add_register {name clock data scan_enable} {
  set flop [add_cell SDFHx1_ASAP7_75t_R "$name\$_DFFE_PP_"]
  dict set ::register_of $name $flop
  lappend ::new_registers $flop
  wire $flop QN $name CLK $clock D $data SE $scan_enable
}

# Nets that the change reads, found from the registers and clock gates that drive them
# Every register of the top drives QN alone, the complement of its state, since the kit's scan flop has no Q.
set period_closes [[[clock_gate_of {u_seq.pend_mask[0]}] findITerm ENA] getNet]
set seq_scan_enable [[[clock_gate_of {u_seq.pend_mask[0]}] findITerm SE] getNet]
set matrix_gate [clock_gate_of {u_matrix_store.matrix_exponent[0]}]
set store_start [[$matrix_gate findITerm ENA] getNet]
set matrix_scan_enable [[$matrix_gate findITerm SE] getNet]
puts "eco: period_closes is [$period_closes getName], store_start is [$store_start getName]"

# The router follows every change from here on
global_route -start_incremental

# Sequencer: each group's exponent, cleared when a period closes and loaded from its own peak
# The enable is the close, or the peak of an enabled group while the period waits for peaks (pend_state 1).
# Each group has a clock gate of its own, as synthesis gives it.
set cell [add_cell BUFx4_ASAP7_75t_R u_seq.eco_period_closes_buffer]
set period_closes_local [wire $cell Y u_seq.eco_period_closes A $period_closes]
set cell [add_cell BUFx2_ASAP7_75t_R u_seq.eco_scan_enable_buffer]
set seq_scan_enable_local [wire $cell Y u_seq.eco_scan_enable A $seq_scan_enable]
set cell [add_cell INVx1_ASAP7_75t_R u_seq.eco_pend_state_0]
set pend_state_0 [wire $cell Y u_seq.eco_pend_state_0 A [complement_of {u_seq.pend_state[0]}]]
set cell [add_cell AND2x2_ASAP7_75t_R u_seq.eco_waiting_for_peaks]
set waiting [wire $cell Y u_seq.eco_waiting_for_peaks A $pend_state_0 B [complement_of {u_seq.pend_state[1]}]]

for {set p 0} {$p < 4} {incr p} {
  set cell [add_cell NOR2x1_ASAP7_75t_R u_seq.eco_group_peak_$p]
  set peak_taken [wire $cell Y u_seq.eco_group_peak_$p \
    A [complement_of "u_seq.peak_valid_q\[$p\]"] B [complement_of "u_seq.pend_mask\[$p\]"]]
  set cell [add_cell AO21x1_ASAP7_75t_R u_seq.eco_group_enable_$p]
  set enable [wire $cell Y u_seq.eco_group_enable_$p A1 $waiting A2 $peak_taken B $period_closes_local]
  set gate [add_cell ICGx1_ASAP7_75t_R u_seq.eco_group_clock_gate_$p]
  lappend new_gates $gate
  set gated_clock [wire $gate GCLK u_seq.eco_group_clock_$p ENA $enable SE $seq_scan_enable_local]
  for {set bit 0} {$bit < 5} {incr bit} {
    set cell [add_cell NOR2x1_ASAP7_75t_R u_seq.eco_group_data_${p}_$bit]
    set data [wire $cell Y u_seq.eco_group_data_${p}_$bit \
      A $period_closes_local B [complement_of "u_seq.peak_exp_q\[$p\]\[$bit\]"]]
    add_register "u_seq.group_exponent\[$p\]\[$bit\]" $gated_clock $data $seq_scan_enable_local
  }
}

# Matrix store: the group exponents taken at the start of a store, beside the shared exponent
# Each group has a gate of its own on the shared exponent's enable, so that no gate drives more than the five
# registers of the shared exponent's own gate.
set cell [add_cell BUFx2_ASAP7_75t_R u_matrix_store.eco_scan_enable_buffer]
set matrix_scan_enable_local [wire $cell Y u_matrix_store.eco_scan_enable A $matrix_scan_enable]
for {set p 0} {$p < 4} {incr p} {
  set gate [add_cell ICGx1_ASAP7_75t_R u_matrix_store.eco_group_clock_gate_$p]
  lappend new_gates $gate
  set gated_clock [wire $gate GCLK u_matrix_store.eco_group_clock_$p ENA $store_start SE $matrix_scan_enable_local]
  for {set bit 0} {$bit < 5} {incr bit} {
    set cell [add_cell INVx1_ASAP7_75t_R u_matrix_store.eco_group_data_${p}_$bit]
    set data [wire $cell Y u_matrix_store.eco_group_data_${p}_$bit \
      A [complement_of "u_seq.group_exponent\[$p\]\[$bit\]"]]
    add_register "u_matrix_store.matrix_group_exponent\[$p\]\[$bit\]" $gated_clock $data \
      $matrix_scan_enable_local
  }
}

# Header beat: each field is ORed into the port register's data, which is zero in bits 63:32 while a store
# completes. The term is store_complete and rst_n, built again from the registers: storing, every partition done
# or outside the mask, and the reset synchronizer's output.
set cell [add_cell INVx1_ASAP7_75t_R u_matrix_store.eco_storing]
set storing [wire $cell Y u_matrix_store.eco_storing A [complement_of u_matrix_store.storing]]
set cell [add_cell INVx1_ASAP7_75t_R u_matrix_store.eco_reset]
set reset_released [wire $cell Y u_matrix_store.eco_reset_released \
  A [complement_of u_core_reset.u_reset_sync.rst_n_out]]
set finished {}
for {set p 0} {$p < 4} {incr p} {
  set cell [add_cell INVx1_ASAP7_75t_R u_matrix_store.eco_part_done_$p]
  set part_done [wire $cell Y u_matrix_store.eco_part_done_$p A [complement_of "u_matrix_store.part_done\[$p\]"]]
  set cell [add_cell OR2x2_ASAP7_75t_R u_matrix_store.eco_part_finished_$p]
  lappend finished [wire $cell Y u_matrix_store.eco_part_finished_$p \
    A $part_done B [complement_of "u_matrix_store.matrix_mask\[$p\]"]]
}
set cell [add_cell AND4x1_ASAP7_75t_R u_matrix_store.eco_parts_finished]
set all_finished [wire $cell Y u_matrix_store.eco_parts_finished \
  A [lindex $finished 0] B [lindex $finished 1] C [lindex $finished 2] D [lindex $finished 3]]
set cell [add_cell NAND3x1_ASAP7_75t_R u_matrix_store.eco_header_low]
set header_low [wire $cell Y u_matrix_store.eco_header_low A $all_finished B $storing C $reset_released]

for {set p 0} {$p < 4} {incr p} {
  for {set bit 0} {$bit < 5} {incr bit} {
    set port_bit [expr {32 + 8 * $p + $bit}]
    set data_pin [[register "u_matrix_store.mat_data\[$port_bit\]"] findITerm D]
    set beat_data [$data_pin getNet]
    $data_pin disconnect
    set cell [add_cell NOR2x1_ASAP7_75t_R u_matrix_store.eco_header_field_$port_bit]
    set field [wire $cell Y u_matrix_store.eco_header_field_$port_bit \
      A $header_low B [complement_of "u_matrix_store.matrix_group_exponent\[$p\]\[$bit\]"]]
    set cell [add_cell OR2x2_ASAP7_75t_R u_matrix_store.eco_header_data_$port_bit]
    $data_pin connect [wire $cell Y u_matrix_store.eco_header_data_$port_bit A $beat_data B $field]
  }
}
global_connect
puts "eco: [llength $new_cells] cells and [llength $new_nets] nets added"

# Placement
# Each new cell starts at the mean of the cells that it is wired to, found in a few rounds, since some
# new cells meet only other new ones. Nets of over 12 pins (clocks, enables) are left out of the mean.
proc location_of {inst} {
  if {[dict exists $::estimate $inst]} { return [dict get $::estimate $inst] }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set estimate [dict create]
for {set round 0} {$round < 8} {incr round} {
  set next [dict create]
  foreach cell $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 12} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell || ($round == 0 && $inst in $new_cells)} continue
        if {$round > 0 && $inst in $new_cells && ![dict exists $estimate $inst]} continue
        lassign [location_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} { dict set next $cell [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
  set estimate $next
}

# Only the new cells move: the others are locked while the placer legalizes
foreach cell $new_cells {
  if {![dict exists $estimate $cell]} { error "eco: no location for [$cell getName]" }
  lassign [dict get $estimate $cell] x y
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
}
set locked {}
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved 0
foreach cell $new_cells {
  lassign [dict get $estimate $cell] x y
  lassign [$cell getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "eco: new cells placed, the farthest [format %.1f [ord::dbu_to_microns [expr {int($moved)}]]] um from its estimate"
set estimate [dict create]

# Clock: each new gate hangs on a leaf of the core_clk tree of its own, the one with the fewest sinks among the
# leaves that a BUFx8 or BUFx12 drives, that feed only registers and clock gates, and whose buffer lies within
# 40 um. Four gates on one leaf (a BUFx8 with 11 sinks) slowed it by 6 ps and took hold on its other registers from
# +17 to +11 ps at the fast corner, and a lone gate on a BUFx4 leaf of the lowest level took a neighbour's hold to
# +12.6 ps.
set leaves {}
foreach net [$db_block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^BUFx(8|12)_} [[[$driver getInst] getMaster] getName]]} continue
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getMaster] : [continue]} }]
  if {[llength [lmap master $sinks { expr {[regexp {^(SDF|DFF|ICG)} [$master getName]] ? [continue] : $master} }]]} continue
  lappend leaves [list $net [location_of [$driver getInst]] [llength $sinks]]
}
set taken {}
foreach gate $new_gates {
  lassign [location_of $gate] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net where sinks
    set distance [expr {abs([lindex $where 0] - $x) + abs([lindex $where 1] - $y)}]
    if {$net in $taken || $distance > [ord::microns_to_dbu 40.0]} continue
    if {$best eq "" || $sinks < [lindex $best 1] || ($sinks == [lindex $best 1] && $distance < [lindex $best 2])} {
      set best [list $net $sinks $distance]
    }
  }
  if {$best eq ""} { error "eco: no free leaf of core_clk within 40 um of [$gate getName]" }
  [$gate findITerm CLK] connect [lindex $best 0]
  lappend taken [lindex $best 0]
  puts "eco: [$gate getName] on [[lindex $best 0] getName], which had [lindex $best 1] sinks"
}

# Scan: the new registers join the end of the core chain that ends in the matrix store, nearest first
set scan_chain 26
set chain_end [[$db_block findInst scan_out_buffer_$scan_chain] findITerm A]
set previous [$chain_end getNet]
set here [location_of [[driver_of $previous] getInst]]
set left $new_registers
set chained {}
while {[llength $left]} {
  set best ""
  set best_distance 1e30
  foreach flop $left {
    lassign [location_of $flop] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  [$best findITerm SI] connect $previous
  set previous [[$best findITerm QN] getNet]
  set here [location_of $best]
  lappend chained $best
  set left [lsearch -all -inline -not -exact $left $best]
}
$chain_end disconnect
$chain_end connect $previous
puts "eco: [llength $chained] registers added to the end of scan chain $scan_chain"

# Chain table of the ECO'd top
set input [open build/lcs_top/scan_chains.txt]
set output [open $build/scan_chains.txt w]
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  if {[lindex $line 0] eq $scan_chain} {
    lassign $line chain clock flops first last
    set line "$chain $clock [expr {$flops + [llength $chained]}] $first [[lindex $chained end] getName]"
  }
  puts $output $line
}
close $input
close $output

# Global routes of the new and changed nets
global_route -end_incremental

# Repair on the touched paths only: every cell and net of the start is left as it is
foreach inst $start_insts { $inst setDoNotTouch 1 }
foreach net $start_nets { $net setDoNotTouch 1 }
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin {*}[hold_repair_options 1]
foreach inst $start_insts { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental
foreach inst $start_insts { $inst setDoNotTouch 0 }
foreach net $start_nets { $net setDoNotTouch 0 }

# Nets of the start whose pins changed lose their wires, so that the router routes them again
set changed {}
foreach net $start_nets {
  if {[pin_names $net] ne [dict get $start_pins [$net getName]]} {
    lappend changed [$net getName]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
puts "eco: [llength $changed] nets of the start changed their pins: [lrange $changed 0 11]"
write_db $build/eco_placed.odb

# Route in detail
detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
}
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
puts "eco: $markers markers, $antennas antenna violations after routing"
if {$markers > 0 || $antennas > 0} {
  write_db $build/eco_failed.odb
  error "eco: $markers markers and $antennas antenna violations left, see $build/reports/eco_route_drc.rpt"
}
write_db $build/route.odb

# Time the routed wires, and where a path misses a margin repair again, on the new nets only
# Ends of the start under the hold margin stay as they are: 18 in the kept run, the worst at +15.0 ps, none
# of them on a new net.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/reports/eco.spef
read_spef $build/reports/eco.spef
puts "eco: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps on extracted wires"
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $eco_hold_margin} {
  foreach inst $start_insts { $inst setDoNotTouch 1 }
  foreach net $start_nets { $net setDoNotTouch 1 }
  set before [dict create]
  foreach net [$db_block getNets] { dict set before [$net getName] [pin_names $net] }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin {*}[hold_repair_options 1]
  foreach inst $start_insts { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_route -end_incremental
  foreach inst $start_insts { $inst setDoNotTouch 0 }
  foreach net $start_nets { $net setDoNotTouch 0 }
  foreach net [$db_block getNets] {
    if {[dict exists $before [$net getName]] && [pin_names $net] ne [dict get $before [$net getName]]
        && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
}

# Fill every row again, with the fillers of the finishing stage
set fillers [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $fillers
global_connect
check_placement

# Checks that stop the stage: router markers, antennas and supplies
drt::check_drc -output_file $build/reports/eco_drc.rpt
set handle [open $build/reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
puts "eco: $markers markers, $antennas antenna violations in the filled layout"
if {$markers > 0 || $antennas > 0} {
  write_db $build/eco_failed.odb
  error "eco: $markers markers and $antennas antenna violations, see $build/reports/eco_drc.rpt"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "eco: $net is not connected throughout" }
}

# What the ECO added, by class: the change's logic, its scan enables, and the repair's buffers
set classes [dict create logic 0 scan 0 repair 0]
set handle [open $build/reports/eco_cells.txt w]
puts $handle "cell master class x_um y_um"
set start_names [dict create]
foreach inst $start_insts { dict set start_names [$inst getName] 1 }
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $start_names [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {$inst in $new_cells} {
    set class [expr {[string match *scan_enable* [$inst getName]] ? "scan" : "logic"}]
  } else {
    set class repair
  }
  dict incr classes $class
  lassign [$inst getLocation] x y
  puts $handle "[$inst getName] $master $class [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]"
}
close $handle
puts "eco: cells added by class: [dict get $classes logic] logic, [dict get $classes scan] scan, [dict get $classes repair] repair;\
  $fillers_removed fillers removed before placement"

# Database and views of the ECO'd top, written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v
puts "eco: wrote $build/final.odb"

# Extract and report
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef
set stage eco
source flow/stages/report.tcl
