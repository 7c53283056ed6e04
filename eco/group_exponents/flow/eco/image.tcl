# Picture of the group-exponent ECO

set build build/lcs_top_eco
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/lcs_top/setup.tcl

# Views and the ECO'd top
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

# Highlight the added cells by class, and frame them with a margin
set handle [open $build/reports/eco_cells.txt]
gets $handle
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name master class x y
  gui::highlight_inst [string map {[ \\[ ] \\]} $name] [dict get {logic 2 scan 4 repair 6} $class]
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
}
close $handle
set margin 10.0
set area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]

# Cells and macros, without rows, grid and wires
set options {}
foreach control {"Nets/*" "Misc/*" "Instances/Physical/*" "Shape Types/*"} {
  lappend options -display_option [list $control false]
}
save_image -area $area -resolution 0.1 {*}$options $::env(OUT)
puts "image: wrote $::env(OUT), area $area um"
