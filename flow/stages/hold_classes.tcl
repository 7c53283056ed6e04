# Hold misses by path group, ahead of hold repair

# Name the side of a path by the pin it starts or ends on
proc path_side {pin} {
  if {[get_property $pin is_port]} {
    return [expr {[string match scan_* [get_full_name $pin]] ? "scan" : "port"}]
  }
  set port [get_property $pin liberty_port]
  set cell [get_name [get_property [get_property $pin instance] cell]]
  set pin_name [get_name $port]
  if {$cell eq "lcs_part"} { return partition }
  if {[string match fakeram* $cell]} { return sram }
  if {$pin_name in {SE SI}} { return scan }
  return register
}

set hold_file [open $build/reports/hold_classes_$stage.txt w]
proc hold_note {text} {
  puts $::hold_file $text
  puts "$::stage: $text"
}

set hold_limit [expr {$hold_margin + 0.0}]
set hold_paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_limit]
set hold_classes [dict create]
set hold_deficits [dict create]
set hold_worst [dict create]
foreach path_end $hold_paths {
  set start [path_side [get_property $path_end startpoint]]
  set end [path_side [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set key "$start -> $end"
  dict incr hold_classes $key
  dict lappend hold_deficits $key [expr {$hold_limit - $slack}]
  if {![dict exists $hold_worst $key] || $slack < [get_property [dict get $hold_worst $key] slack]} {
    dict set hold_worst $key $path_end
  }
}
hold_note "hold misses under $hold_margin ps before repair: [llength $hold_paths] endpoints"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $hold_classes] {
  set deficits [dict get $hold_deficits $key]
  set total [expr [join $deficits +]]
  hold_note [format "  %-24s %6d endpoints, deficit %8.1f ps in all, %6.1f ps worst" $key $count $total \
    [tcl::mathfunc::max {*}$deficits]]
}

# Worst path of each group
dict for {key path_end} $hold_worst {
  puts $hold_file "\nWorst of $key"
  with_output_to_variable text {report_checks -path_delay min -format full_clock_expanded -fields {fanout} -digits 1 -to [get_property $path_end endpoint]}
  puts $hold_file $text
}

# Endpoints near the margin, which repair may still take up
foreach limit {10 20 30} {
  set near [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]]
  hold_note "endpoints with hold slack under $limit ps: $near"
}
close $hold_file
