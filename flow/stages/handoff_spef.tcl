# Hand-off parasitics of a routed block

set block $::env(BLOCK)
set handoff $::env(HANDOFF)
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
  read_lef $handoff/$master/$master.lef
}
read_def build/$block/final.def

# Give the cut layers the kit's via resistance, which its technology LEF leaves out
set handle [open $platform/setRC.tcl]
foreach {line cut kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $handle]] {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
}
close $handle

# Extract with the kit's rules
# The rules hold one model, so the slow, typical and fast corners take the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$block/$block.spef
puts "handoff: wrote $handoff/$block/$block.spef"
