# Parasitics of a routed layout with the rules that sign-off extracts with
#
# OpenROAD reads the layout's DEF, gives the cut layers the kit's via resistance, which its technology LEF leaves
# out, and extracts with the kit's rules. Sign-off extracts the same way, so a repair that reads this file times
# the wires as sign-off will. The caller sets BLOCK, DEF (the routed layout), SPEF (the file to write) and VIEWS
# (the folder that holds each hardened block's abstract as BLOCK.lef, or BLOCK/BLOCK.lef).

set block $::env(BLOCK)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$block/setup.tcl

# Technology, cells, SRAMs and hardened blocks, then the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
foreach master $block_masters {
  set lef $::env(VIEWS)/$master.lef
  if {![file exists $lef]} { set lef $::env(VIEWS)/$master/$master.lef }
  read_lef $lef
}
read_def $::env(DEF)

# Give the cut layers the kit's via resistance
set handle [open $platform/setRC.tcl]
foreach {line cut kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $handle]] {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
}
close $handle

# Extract with the kit's rules
# The rules hold one model, so the slow, typical and fast corners take the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF) from $::env(DEF)"
