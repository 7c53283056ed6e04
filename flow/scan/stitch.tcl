# Scan chains by location

source flow/scan/trace.tcl
set db_block [ord::get_db_block]

# Drive an output port from the end of a chain, through a buffer of its own at the pin
# The port's old driver, a tie-off, goes. The buffer keeps the flop's functional loads off the wire outside.
proc attach_chain_end {block chain net} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr {min([$pin xMin], [[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth])}] [$pin yMin]
  $buffer setPlacementStatus PLACED
  remove_unloaded $old_net
}

# Scan flops of each clock, in a serpentine over columns of the die
set column [ord::microns_to_dbu 10.0]
set flops_of {}
foreach inst [$db_block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {$x / $column}]
  set key [expr {$band % 2 ? -$y : $y}]
  dict lappend flops_of [clock_of $inst] [list $band $key $inst]
}

# Chains of one clock each, cut from that order into equal runs
set report {}
foreach clock [lsort -unique [lmap {index clock} $scan_chains { set clock }]] {
  set chains [lmap {index chain_clock} $scan_chains { expr {$chain_clock eq $clock ? $index : [continue]} }]
  if {![dict exists $flops_of $clock]} { error "scan: no scan flops on $clock" }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops_of $clock]]] { lindex $entry 2 }]
  set count [llength $order]
  set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  if {$length > $scan_chain_limit} { error "scan: $count flops on $clock need chains over $scan_chain_limit" }
  set first 0
  foreach chain $chains {
    set members [lrange $order $first [expr {$first + $length - 1}]]
    incr first $length
    set previous [port_net $db_block "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $db_block $inst]
    }
    attach_chain_end $db_block $chain $previous
    lappend report "$chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
}
if {[dict size [dict remove $flops_of {*}[lmap {index clock} $scan_chains { set clock }]]]} {
  error "scan: scan flops on clocks without chains: [dict keys [dict remove $flops_of {*}[lmap {index clock} $scan_chains { set clock }]]]"
}

# Supplies of the new buffers
global_connect

# Trace each chain from its input port to the buffer of its output port
foreach {chain clock} $scan_chains {
  set net [port_net $db_block "scan_in\[$chain\]"]
  set end [[[$db_block findInst "scan_out_buffer_$chain"] findITerm A] getNet]
  set length 0
  while {$net ne $end} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
    }
    if {[llength $next] != 1} { error "scan: chain $chain breaks after $length flops" }
    set net [[[lindex $next 0] findITerm QN] getNet]
    incr length
  }
  puts "scan: chain $chain traced through $length flops"
}

# Chain table
set handle [open $build/scan_chains.txt w]
puts $handle "chain clock flops first last"
foreach line $report {
  puts $handle $line
  puts "scan: chain $line"
}
close $handle
