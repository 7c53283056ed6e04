# Standard-cell power of one level from simulated activity

set level $::env(POWER_LEVEL)
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set out $::env(POWER_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set srams {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_256x256}

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $srams {
  read_lef $platform/lef/$master.lef
}
if {$level eq "lcs_top"} {
  read_lef $::env(POWER_BLOCK_LEF)
}

# Read the typical corner, as sign-off's power check does; the SRAM views exist at no other
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach master $srams {
  read_liberty $lib_dir/$master.lib
}
if {$level eq "lcs_top"} {
  read_liberty $::env(POWER_BLOCK_LIB)
}

# Read the routed netlist and its parasitics
read_verilog $netlist
link_design $level
read_spef $spef
puts "power: $level linked with [llength [get_cells *]] instances"

# Take the ports' drivers and loads from the constraints, but none of their clocks: a clock defined here would run
# at full rate through every gate that the simulation found stopped
set constraints [open constraints/$level.func.sdc]
foreach line [split [read $constraints] \n] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    eval [string trim $line]
  }
}
close $constraints

# List the macros, and count the standard cells without taps and fill
set cells {}
set macros {}
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {![regexp {_ASAP7_75t_} $master]} {
    lappend macros $instance
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend cells $instance
  }
}
puts "power: [llength $cells] standard cells, [llength $macros] macros"

# Annotate every pin of a net with the net's toggle rate and time high; a net missing from the table gets zero
set_cmd_units -time ns
set results [open $out w]
foreach {name table} $::env(POWER_ACTIVITY) {
  array unset activity
  set handle [open $table]
  while {[gets $handle line] >= 0} {
    lassign $line net density duty
    set activity($net) [list $density $duty]
  }
  close $handle

  set annotated 0
  set missing 0
  foreach net [get_nets *] {
    set key [string map {\\ {}} [get_full_name $net]]
    set pins [get_pins -quiet -of_objects $net]
    if {[info exists activity($key)]} {
      lassign $activity($key) density duty
      incr annotated
    } else {
      set density 0
      set duty 0
      incr missing
    }
    if {[llength $pins]} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
  }
  foreach port [get_ports *] {
    set key [string map {\\ {}} [get_full_name $port]]
    if {[info exists activity($key)] && [get_property $port direction] eq "input"} {
      lassign $activity($key) density duty
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  puts "power: $name: $annotated nets annotated, $missing without activity"

  # Take the macros' own power off the design's total; what is left is the standard cells'
  set design [sta::design_power [sta::cmd_scene]]
  set cell_power [lrange $design 0 3]
  set macro_total 0.0
  foreach instance $macros {
    set own [sta::instance_power $instance [sta::cmd_scene]]
    set macro_total [expr {$macro_total + [lindex $own 3]}]
    set cell_power [lmap whole $cell_power part $own {expr {$whole - $part}}]
  }
  set milliwatts [lmap value [concat $cell_power $macro_total] {format %.6f [expr {1e3 * $value}]}]
  puts $results "$name cells $milliwatts $annotated $missing [llength $cells]"
  puts "power: $name: standard cells [join [lrange $milliwatts 0 3] { }] mW (internal, switching, leakage, total)"
}
close $results
