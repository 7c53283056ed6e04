# Stage reports

set report_file $build/reports/$stage.txt
set handle [open $report_file w]
proc note {text} {
  upvar #0 handle handle
  puts $handle $text
  puts "$::stage: $text"
}

# Area and utilization
set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 taps 0 macros 0 SLVT 0 LVT 0 RVT 0]
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macros
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  if {[string match SDF* $name]} { dict incr counts scan_flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}
note "core_area_um2 [format %.1f $core_area]"
note "macro_area_um2 [format %.1f $macro_area]"
note "cell_area_um2 [format %.1f $cell_area] (taps included)"
note "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
dict for {key value} $counts { note "$key $value" }
note "slvt_share_pct [format %.1f [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]"

# Setup slack by clock, and hold too behind a built tree, at each corner
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  foreach side [expr {$tree_built ? {setup hold} : {setup}}] {
    foreach corner_name $corners {
      set options [list -path_delay [dict get {setup max hold min} $side] -path_group $clock]
      if {[llength $corners] > 1} { lappend options -corner $corner_name }
      set worst 1e30
      set total 0.0
      set ends 0
      foreach path [find_timing_paths {*}$options -group_path_count 100000 -slack_max 0.0] {
        set slack [sta::time_sta_ui [$path slack]]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr ends
      }
      if {$ends == 0} {
        set paths [find_timing_paths {*}$options -group_path_count 1]
        set worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
      }
      set label [expr {[llength $corners] > 1 ? "$side $clock $corner_name" : "$side $clock"}]
      note "$label wns [expr {$worst eq "none" ? $worst : [format %.1f $worst]}] tns [format %.1f $total] failing_ends $ends"
    }
  }
}

# Clock arrival at the registers, macros and clock gates left out
if {$tree_built} {
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set pins [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      expr {[get_property [$pin instance] is_macro] ? [continue] : $pin}
    }]
    foreach corner_name $corners {
      set arrivals {}
      foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner_name -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double -strict $early]} {
          lappend arrivals [expr {($early + $late) / 2}]
        }
      }
      if {![llength $arrivals]} continue
      set arrivals [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      note "clock $clock $corner_name latency_ps min [format %.1f [lindex $arrivals 0]] mean [format %.1f $mean] max [format %.1f [lindex $arrivals end]] spread [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]"
    }
  }
}
close $handle

# Paths and checks
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_setup.txt
report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $build/reports/${stage}_setup.txt
check_setup -verbose > $build/reports/${stage}_check_setup.txt
report_check_types -violators > $build/reports/${stage}_limits.txt
if {$tree_built} {
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_hold.txt
  report_checks -path_delay min -group_path_count 40 -format end -digits 1 >> $build/reports/${stage}_hold.txt
  report_clock_skew -digits 1 > $build/reports/${stage}_clock.txt
  report_clock_skew -hold -digits 1 >> $build/reports/${stage}_clock.txt
  report_clock_latency -digits 1 >> $build/reports/${stage}_clock.txt
}
