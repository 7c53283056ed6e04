# Scan chains ordered by clock arrival

# Flops behind different clock gates never share a leaf, so a chain stitched by location alone crosses between
# clusters whose clocks arrive tens of picoseconds apart, and each crossing into a later cluster misses hold. Once
# the tree is built, each chain keeps its flops but visits them from the latest clock arrival at the slow corner
# to the earliest. Flops whose clocks arrive within one bin of each other keep the serpentine order by location.
source flow/scan/trace.tcl
set db_block [ord::get_db_block]

proc flop_arrival {inst} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins [$inst getName]/CLK]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan: no clock arrival at [$inst getName]"
  }
  expr {($early + $late) / 2}
}

# Flops of a chain in their present order
# Repair may have put buffers or inverter pairs on a link, some of them shared with the flop's functional loads, so
# each link is followed through both to the one scan input or chain end that it reaches.
proc next_link {net chain} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} { lappend found [list $inst $net] }
      if {$pin ne "A"} continue
      if {[$inst getName] eq "scan_out_buffer_$chain"} { lappend found [list end $net] }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm Y] getNet] }
    }
  }
  if {[llength $found] != 1} { error "scan: chain $chain reaches [llength $found] scan inputs from one link" }
  lindex $found 0
}

proc chain_members {block chain} {
  set net [port_net $block "scan_in\[$chain\]"]
  set members {}
  set links {}
  while {1} {
    lassign [next_link $net $chain] inst link
    lappend links $link
    if {$inst eq "end"} break
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  list $members $links
}

set column [ord::microns_to_dbu 10.0]
set report {}
foreach {chain clock} $scan_chains {
  lassign [chain_members $db_block $chain] members links

  # Order by arrival bin, latest first, then by the serpentine
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set band [expr {$x / $column}]
    set bin [expr {int(floor([flop_arrival $inst] / $scan_order_bin))}]
    lappend keyed [list $bin $band [expr {$band % 2 ? -$y : $y}] $inst]
  }
  set order [lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lindex $entry 3
  }]

  # Relink the scan inputs, the first from the chain's head net, and drop the buffers left unloaded
  set previous [lindex $links 0]
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [output_net $db_block $inst]
  }
  set tail [[$db_block findInst "scan_out_buffer_$chain"] findITerm A]
  $tail disconnect
  $tail connect $previous
  foreach net [lrange $links 1 end] {
    remove_unloaded $net
  }
  set crossings 0
  set bin_of {}
  foreach entry $keyed { dict set bin_of [lindex $entry 3] [lindex $entry 0] }
  foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
    if {[dict get $bin_of $first] != [dict get $bin_of $second]} { incr crossings }
  }
  puts "scan: chain $chain ordered over $crossings changes of arrival bin"
  lappend report "$chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}

# Trace each chain again and rewrite the chain table
foreach {chain clock} $scan_chains {
  lassign [chain_members $db_block $chain] members links
  puts "scan: chain $chain traced through [llength $members] flops"
}
set handle [open $build/scan_chains.txt w]
puts $handle "chain clock flops first last"
foreach line $report {
  puts $handle $line
}
close $handle
