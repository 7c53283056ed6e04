# Picture of a level's spare cells

set block $::env(BLOCK)
set build build/$block
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$block/setup.tcl

# Views and the routed level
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
read_def $build/final.def

# Highlight the spare cells: gates and ties in one colour, flops in a second, clock gates in a third
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_\d+_(\w+)$} $name -> kind]} continue
  set group [expr {$kind eq "flop" ? 4 : ($kind eq "icg" ? 6 : 2)}]
  gui::highlight_inst $name $group
  dict incr counts $group
}
puts "image: highlighted $counts (group: cells)"

# Cells and macros, without rows, grid and wires
set options {}
foreach control {"Nets/*" "Misc/*" "Instances/Physical/*" "Shape Types/*"} {
  lappend options -display_option [list $control false]
}
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution 0.1 {*}$options $::env(OUT)
puts "image: wrote $::env(OUT)"
