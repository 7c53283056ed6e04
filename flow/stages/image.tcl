# Layout picture

set block $::env(BLOCK)
set stage $::env(STAGE)
set build build/$block
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$block/setup.tcl

# Views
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
read_def $build/$stage.def

# Picture of the cells and macros, without rows, grid and wires
set options {}
foreach control {"Nets/*" "Misc/*" "Instances/Physical/*" "Shape Types/*"} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.12 {*}$options $build/$stage.png
puts "image: wrote $build/$stage.png"
