# Supply feed points for sign-off's drop analysis

set stage feeds
set previous_stage final
set corners {typical}
set clock_tree_built 1
source flow/stages/load.tcl
set_propagated_clock [all_clocks]
read_spef $build/final.spef
set db_block [ord::get_db_block]
set die [$db_block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Bumps on a 50 um grid 25 um in from the die's corner, VDD and VSS in a checkerboard, each over a 20 um square
set bump_pitch 50.0
set bump_offset 25.0
set window 20.0
set step 2.5

# Straps of a net on its top layer, as {x1 y1 x2 y2} in um
proc straps {net_name layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    }
  }
  return $boxes
}

# Points every 2.5 um along the centre line of each strap inside the square window around a centre
proc window_points {boxes center_x center_y} {
  upvar #0 window window step step
  set half [expr {$window / 2}]
  set points {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set vertical [expr {($y2 - $y1) > ($x2 - $x1)}]
    set middle [expr {$vertical ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
    set across [expr {$vertical ? $center_x : $center_y}]
    if {abs($middle - $across) > $half} continue
    set low [expr {max($vertical ? $y1 : $x1, ($vertical ? $center_y : $center_x) - $half)}]
    set high [expr {min($vertical ? $y2 : $x2, ($vertical ? $center_y : $center_x) + $half)}]
    for {set along $low} {$along <= $high + 1e-6} {set along [expr {$along + $step}]} {
      lappend points [expr {$vertical ? [list $middle $along] : [list $along $middle]}]
    }
  }
  return $points
}

# Window centres of each net for a grid shifted by offset_x and offset_y, VDD where the indices add up to an even number
proc centres {offset_x offset_y} {
  upvar #0 bump_pitch pitch window window die_width width die_height height
  set found {VDD {} VSS {}}
  for {set i -2} {$offset_x + $i * $pitch - $window / 2 < $width} {incr i} {
    for {set j -2} {$offset_y + $j * $pitch - $window / 2 < $height} {incr j} {
      set x [expr {$offset_x + $i * $pitch}]
      set y [expr {$offset_y + $j * $pitch}]
      if {$x + $window / 2 <= 0 || $y + $window / 2 <= 0} continue
      dict lappend found [expr {($i + $j) % 2 ? "VSS" : "VDD"}] [list $x $y]
    }
  }
  return $found
}

# Worst drop of a net fed at the windows around the given centres
proc drop_pct {net_name centres} {
  upvar #0 build build
  set supply [expr {$net_name eq "VDD" ? 0.7 : 0.0}]
  set handle [open $build/reports/feeds_$net_name.vsrc w]
  foreach centre $centres { puts $handle "[lindex $centre 0], [lindex $centre 1], $::window, $supply" }
  close $handle
  analyze_power_grid -net $net_name -vsrc $build/reports/feeds_$net_name.vsrc -voltage_file $build/reports/feeds_$net_name.csv
  set handle [open $build/reports/feeds_$net_name.csv]
  gets $handle
  set worst 0.0
  while {[gets $handle line] >= 0} {
    set volts [lindex [split $line ,] end]
    set worst [expr {max($worst, abs($volts - $supply))}]
  }
  close $handle
  expr {100.0 * $worst / 0.7}
}

file mkdir $build/reports
if {$block eq "lcs_part"} {
  # Feed the partition only at the windows that fall on it, for the grid's worst alignment
  # The grid repeats every 100 um in x and 50 um in y for each net, so shifts over that span cover every alignment.
  set layer $supply_pin_layer
  set worst {-1 0 0}
  for {set offset_x 0.0} {$offset_x < 2 * $bump_pitch} {set offset_x [expr {$offset_x + 12.5}]} {
    for {set offset_y 0.0} {$offset_y < $bump_pitch} {set offset_y [expr {$offset_y + 12.5}]} {
      set found [centres $offset_x $offset_y]
      set drop [expr {max([drop_pct VDD [dict get $found VDD]], [drop_pct VSS [dict get $found VSS]])}]
      puts "feeds: grid shifted by $offset_x, $offset_y um: worst drop [format %.2f $drop]%"
      if {$drop > [lindex $worst 0]} { set worst [list $drop $offset_x $offset_y] }
    }
  }
  lassign $worst drop offset_x offset_y
  puts "feeds: worst alignment $offset_x, $offset_y um, [format %.2f $drop]% at the default activity"
} else {
  # Feed the top at every bump, on the straps of its top layer
  set layer $supply_pin_layer
  set offset_x $bump_offset
  set offset_y $bump_offset
}

# Feed points as TOML for the sign-off configuration
set found [centres $offset_x $offset_y]
set handle [open $build/feeds.toml w]
puts $handle "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach centre [dict get $found $net_name] {
    foreach point [window_points [straps $net_name $layer] {*}$centre] {
      lappend points [format {["%s", %.3f, %.3f]} $layer {*}$point]
    }
  }
  puts $handle "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "feeds: $net_name fed at [llength $points] points on $layer in [llength [dict get $found $net_name]] windows"
}
close $handle
puts "feeds: wrote $build/feeds.toml"
