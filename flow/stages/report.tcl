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

# Setup slack by clock
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set worst 1e30
  set total 0.0
  set ends 0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -slack_max 0.0] {
    set slack [sta::time_sta_ui [$path slack]]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr ends
  }
  if {$ends == 0} {
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    set worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
  }
  note "setup $clock wns [expr {$worst eq "none" ? $worst : [format %.1f $worst]}] tns [format %.1f $total] failing_ends $ends"
}
close $handle

# Paths and checks
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_setup.txt
report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $build/reports/${stage}_setup.txt
check_setup -verbose > $build/reports/${stage}_check_setup.txt
report_check_types -violators > $build/reports/${stage}_limits.txt
