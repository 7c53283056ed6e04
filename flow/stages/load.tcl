# Design loading

set block $::env(BLOCK)
set build build/$block
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/$block/setup.tcl
if {![info exists corners]} { set corners [list [expr {[info exists corner] ? $corner : "slow"}]] }
set corner [lindex $corners 0]
puts "load: $block, stage $stage, corners $corners"

# Options of the installed router beyond OpenROAD's
# They come from the file that LAYOUT_HOOKS names. Without it OpenROAD's plain commands run.
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
if {[info commands hold_repair_options] eq ""} { proc hold_repair_options {missed_only} { return {} } }
if {[info commands keep_port_buffers] eq ""} { proc keep_port_buffers {keep} {} }

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
foreach master $block_masters {
  read_lef build/$master/views/$master.lef
}

# Timing at one corner, or at several in one session from the clock tree on
# The SRAM views are typical-only, so every corner reads the same file.
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner_name $corners {
  set code [dict get {slow SS typical TT fast FF} $corner_name]
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach master $sram_masters {
    read_liberty {*}$scene $lib_dir/$master.lib
  }
  foreach master $block_masters {
    read_liberty {*}$scene build/$master/views/${master}_$corner_name.lib
  }
}

# Netlist or the previous stage
if {$stage eq "floorplan"} {
  read_verilog $build/synth.v
  link_design $block
} else {
  read_db $build/$previous_stage.odb
}

# Constraints
read_sdc constraints/$block.func.sdc
source $platform/setRC.tcl
source flow/$block/clock.tcl

# Cells that repair leaves alone
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG*_ASAP7_75t_*}
