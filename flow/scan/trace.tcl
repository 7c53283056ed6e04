# Netlist tracing for scan

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# Follow a net back through buffers and inverters to the cell pin or port that drives it
proc source_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} { return $driver }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]} { return $driver }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_root {net} {
  if {$net eq "NULL"} { return "" }
  set source [source_of $net]
  while {[string match *dbITerm* $source] && [string match ICG* [[[$source getInst] getMaster] getName]]} {
    set source [source_of [[[$source getInst] findITerm CLK] getNet]]
  }
  if {[string match *dbBTerm* $source]} { return [$source getName] }
  return ""
}

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Clock port of a flop, or of a macro by the first input that a clock port reaches
proc clock_of {inst} {
  if {![[$inst getMaster] isBlock]} { return [clock_root [[$inst findITerm CLK] getNet]] }
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set root [clock_root [$iterm getNet]]
    if {$root in $clock_ports} { return $root }
  }
  return ""
}

# Stages of the synchronizer wrappers, whose registers are named meta and q (rst_n_out in the reset synchronizer)
proc synchronizer_flops {block} {
  set stages {}
  set found {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    if {[regexp {^(.*)\.(meta|q|rst_n_out)(\\?\[[0-9]+\\?\])?\$} [$inst getName] -> prefix stage]} {
      dict lappend stages $prefix $stage
      lappend found [list $prefix $inst]
    }
  }
  set flops {}
  foreach entry $found {
    lassign $entry prefix inst
    if {"meta" in [dict get $stages $prefix]} { lappend flops $inst }
  }
  return $flops
}

# Chain editing

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  return [$bterm getNet]
}

# Remove a net that nothing reads any more, with the buffers, inverters and ties that only fed it
proc remove_unloaded {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    set driver [driver_of $net]
    if {$driver ne "" && [string match *dbITerm* $driver]} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} continue
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return [$output getNet]
}
