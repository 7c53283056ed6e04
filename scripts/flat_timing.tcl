# Flat timing across the hierarchy

set mode $::env(MODE)
set corner $::env(CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat_timing/${mode}_$corner"}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/lcs_top/final.v"}]
set part_netlist [expr {[info exists ::env(PART_NETLIST)] ? $::env(PART_NETLIST) : "build/lcs_part/final.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/lcs_top/final.spef"}]
set part_spef [expr {[info exists ::env(PART_SPEF)] ? $::env(PART_SPEF) : "build/lcs_part/final.spef"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out
set started [clock seconds]
set figures {}
set failed 0

# Record one figure of the summary
proc figure {name clock value status} {
  global figures failed
  lappend figures [format "  %-34s %-9s %-74s %s" $name $clock $value $status]
  if {$status ne "ok"} { incr failed }
  puts [lindex $figures end]
}

# Write the summary and end the session with its verdict
proc finish {} {
  global figures failed mode corner out started
  set verdict [expr {$failed ? "FAIL" : "PASS"}]
  set handle [open $out/summary.txt w]
  puts $handle "flat timing, mode $mode, corner $corner, times in ps"
  puts $handle [format "  %-34s %-9s %-74s %s" figure clock value status]
  puts $handle [join $figures \n]
  puts $handle "flat timing $mode $corner: $verdict, $failed checks failed, [expr {[clock seconds] - $started}] s"
  close $handle
  puts "flat: $mode $corner $verdict, $failed checks failed"
  exit [expr {$failed ? 1 : 0}]
}

proc ps {value} { format %.1f $value }

# Level of a pin: a partition instance, or the top
proc level_of {pin} {
  set name [get_full_name $pin]
  foreach instance $::partitions {
    if {[string match $instance/* $name]} { return $instance }
  }
  return lcs_top
}

# Drivers without parasitics, as counted by the timer
proc unannotated {} {
  with_output_to_variable text report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} { set missing -1 }
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} { set partial -1 }
  list $missing $partial
}

# Masters of both levels
source flow/lcs_part/setup.tcl
set part_srams $sram_masters
source flow/lcs_top/setup.tcl
set part_module [lindex $block_masters 0]
set srams [lsort -unique [concat $part_srams $sram_masters]]

# Cell and SRAM views
# The netlists hold tap cells, which only the LEF describes, and the link keeps the hierarchy only beside LEF.
puts "flat: reading cells at $corner ($code)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $srams {
  read_lef $platform/lef/$master.lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}

# The SRAM views are typical-only, so both corners read the same file
foreach master $srams {
  read_liberty $lib_dir/$master.lib
}

# Link the top with the partition as its netlist
# No Liberty view of the partition is read, so each copy links only from the partition's routed netlist. The link
# names each copy's module after the instance (lcs_part_u_part1), all but the first.
puts "flat: linking lcs_top with $part_netlist"
if {[catch {
  read_verilog $part_netlist
  read_verilog $top_netlist
  link_design -hier lcs_top
} message]} {
  figure "link" - "lcs_top does not link ([string range $message 0 60])" FAIL
  finish
}
set partitions {}
set linked {}
foreach cell [get_cells -quiet -filter "is_hierarchical || ref_name =~ $part_module*" *] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] ni [list $part_module ${part_module}_$name] || [string first / $name] >= 0} continue
  lappend partitions $name
  if {[get_property $cell is_hierarchical] && [llength [get_cells -quiet $name/*]]} {
    lappend linked $name
  }
}

# Count cells that link to no Liberty view, tap cells aside, which have no signal pin
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} { incr unlinked }
}
figure "link $part_module copies" - "[llength $linked] of [llength $partitions] linked as netlists ([join $linked])" \
  [expr {[llength $partitions] && [llength $linked] == [llength $partitions] ? "ok" : "FAIL"}]
figure "link leaf cells without Liberty" - $unlinked [expr {$unlinked == 0 ? "ok" : "FAIL"}]
if {![llength $linked]} { finish }

# Parasitics of each level
# Each file must annotate drivers that were bare before it, or it was read for the wrong instance.
set handle [open $out/parasitics.txt w]
puts $handle "Parasitics, mode $mode, corner $corner"
set spef_paths [expr {[info exists ::env(PART_SPEF_PATHS)] ? $::env(PART_SPEF_PATHS) : $linked}]
set before [lindex [unannotated] 0]
foreach {file path} [concat [list $top_spef {}] {*}[lmap instance $spef_paths { list $part_spef $instance }]] {
  set label [expr {$path eq "" ? "lcs_top" : $path}]
  puts "flat: reading parasitics of $label"
  if {[catch { read_spef {*}[expr {$path eq "" ? {} : [list -path $path]}] $file } message]} {
    puts $handle "$label: $file not read: $message"
    figure "parasitics $label" - "not read ([string range $message 0 60])" FAIL
    continue
  }
  set after [lindex [unannotated] 0]
  set annotated [expr {$before - $after}]
  puts $handle "$label: $file annotated $annotated drivers, $after left without parasitics"
  figure "parasitics $label" - "$annotated drivers annotated" [expr {$annotated > 0 ? "ok" : "FAIL"}]
  set before $after
}

# Drivers left bare count only where their net has a load
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
lassign [unannotated] missing partial
set loaded {}
set dangling 0
foreach name [regexp -all -inline -line {^ +\S+$} $text] {
  set pin [get_pins -quiet [string trim $name]]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  # An output left unconnected in the netlist has no net at all, and drives nothing either.
  if {[llength $pin] && ![llength $net]} {
    incr dangling
  } elseif {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr dangling
  } else {
    lappend loaded [string trim $name]
  }
}
puts $handle "\n$missing drivers have no parasitics, and $dangling of them drive no load. $partial are annotated in part."
foreach name $loaded { puts $handle "  without parasitics, with a load: $name" }
close $handle
figure "parasitics drivers with loads left" - "[llength $loaded] ($dangling bare outputs without a load)" \
  [expr {$missing >= 0 && [llength $loaded] == 0 ? "ok" : "FAIL"}]
figure "parasitics partially annotated" - $partial [expr {$partial == 0 ? "ok" : "FAIL"}]

# Constraints of the mode on the built tree
# Port budgets then count from the mean arrival over the registers of both levels.
puts "flat: reading constraints/lcs_top.$mode.sdc"
set clock_tree_built 1
read_sdc constraints/lcs_top.$mode.sdc
# Judge only clocks that reach registers; a virtual clock, such as the shift mode's tester clock, launches paths only
set clocks [lsort [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; get_name $clock }]]
set_propagated_clock [get_clocks $clocks]

# Setup and hold by capturing clock
# Every path group counts (register, port, asynchronous, gating and bounded crossings), each endpoint once.
puts "flat: timing setup and hold"
foreach clock $clocks {
  foreach side {setup hold} {
    set delay [dict get {setup max hold min} $side]
    set worst ""
    foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set failing {}
    foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$slack < 0 && (![dict exists $failing $endpoint] || $slack < [dict get $failing $endpoint])} {
        dict set failing $endpoint $slack
      }
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $failing]]
    if {$worst eq ""} {
      figure "$side WNS" $clock "no path" FAIL
    } else {
      figure "$side WNS" $clock "[ps $worst] ps" [expr {$worst >= 0 ? "ok" : "FAIL"}]
    }
    figure "$side TNS" $clock "[ps $total] ps, [dict size $failing] endpoints failing" \
      [expr {$worst ne "" && [dict size $failing] == 0 ? "ok" : "FAIL"}]
  }
}

# Worst paths of both sides
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup.txt
report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $out/setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/hold.txt
report_checks -path_delay min -group_path_count 40 -format end -digits 1 >> $out/hold.txt

# Paths that start in one level and end in the other
# Candidates pass a partition pin. A path from one partition through the top into another is only counted.
puts "flat: timing cross-boundary paths"
set into [get_pins -filter "direction == input" [lmap instance $linked { string cat $instance /* }]]
set outof [get_pins -filter "direction == output" [lmap instance $linked { string cat $instance /* }]]
set handle [open $out/cross_boundary.txt w]
puts $handle "Cross-boundary paths, mode $mode, corner $corner"
set listed {}
foreach side {setup hold} {
  set delay [dict get {setup max hold min} $side]
  set crossing {}
  set between 0
  foreach pins [list $into $outof] {
    foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 50 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set from [level_of $start]
      set to [level_of $end]
      if {$from ne "lcs_top" && $to ne "lcs_top"} {
        incr between
        continue
      }
      if {$from eq $to} continue
      set key "[get_full_name $start] [get_full_name $end]"
      if {[dict exists $crossing $key]} continue
      dict set crossing $key [list [get_property $path slack] $from $to $start $end]
    }
  }
  set worst [lrange [lsort -real -index 0 [dict values $crossing]] 0 9]
  puts $handle "\n[string totitle $side]: the [llength $worst] worst of [dict size $crossing] paths found between lcs_top and\
    the partitions (50 at most for each path group and direction), and $between from one partition to another"
  puts $handle [format "%-4s %10s  %-9s %-9s %s" "" "slack" "from" "to" "startpoint -> endpoint"]
  set rank 0
  foreach entry $worst {
    lassign $entry slack from to start end
    puts $handle [format "%-4s %10s  %-9s %-9s %s -> %s" [incr rank] [ps $slack] $from $to [get_full_name $start] \
      [get_full_name $end]]
    lappend listed [list $side $delay $start $end]
  }
  if {![llength $worst]} {
    figure "cross-boundary $side" - "no path found" FAIL
    continue
  }
  set slack [lindex $worst 0 0]
  figure "cross-boundary $side worst" - "[ps $slack] ps, [lindex $worst 0 1] to [lindex $worst 0 2]" \
    [expr {$slack >= 0 ? "ok" : "FAIL"}]
  set last [lindex $worst end 0]
  figure "cross-boundary $side 10th worst" - "[ps $last] ps, [llength $worst] listed" [expr {$last >= 0 ? "ok" : "FAIL"}]
}
close $handle

# Full reports of the listed paths
foreach entry $listed {
  lassign $entry side delay start end
  set from [expr {[get_property $start is_port] ? "-from" : "-through"}]
  report_checks $from $start -to $end -path_delay $delay -fields {slew cap fanout} -digits 1 >> $out/cross_boundary.txt
}

# Clock arrival at every register of both levels
# Each arrival is midway between early and late, so the derates cancel and only the tree is compared.
puts "flat: measuring clock insertion"
set handle [open $out/clock.txt w]
puts $handle "Clock insertion at register clock pins, mode $mode, corner $corner, in ps"
puts $handle [format "%-10s %-20s %7s %9s %9s %9s %9s %12s" clock group registers min mean max spread "mean-top"]
foreach clock $clocks {
  set groups {}
  set missing 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]} {
      incr missing
      continue
    }
    set arrival [expr {($early + $late) / 2}]
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      dict lappend groups "SRAM clock pins" $arrival
      continue
    }
    dict lappend groups [level_of $pin] $arrival
    dict lappend groups "all registers" $arrival
  }
  set falling [llength [all_registers -fall_clock [get_clocks $clock] -edge_triggered -clock_pins]]
  set stats {}
  foreach group [concat lcs_top $partitions [list "all registers" "SRAM clock pins"]] {
    if {![dict exists $groups $group]} continue
    set values [lsort -real [dict get $groups $group]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set stats $group [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
  }
  set top_mean [expr {[dict exists $stats lcs_top] ? [lindex [dict get $stats lcs_top] 2] : 0.0}]
  dict for {group figures_of} $stats {
    lassign $figures_of count low mean high
    puts $handle [format "%-10s %-20s %7d %9s %9s %9s %9s %12s" $clock $group $count [ps $low] [ps $mean] [ps $high] \
      [ps [expr {$high - $low}]] [ps [expr {$mean - $top_mean}]]]
    set value "n [format %-5d $count] min [ps $low] mean [ps $mean] max [ps $high] spread [ps [expr {$high - $low}]]"
    if {$group ni {lcs_top "all registers"}} { append value ", mean [ps [expr {$mean - $top_mean}]] from top" }
    set status [expr {$group eq "all registers" && $missing ? "FAIL" : "ok"}]
    figure "insertion [string map {"all registers" "both levels" "SRAM clock pins" "SRAMs"} $group]" $clock $value $status
  }
  if {![dict exists $stats "all registers"]} { figure "insertion both levels" $clock "no register clocked" FAIL }
  puts $handle [format "%-10s %d registers without an arrival of the rising edge, %d triggered by the falling edge" \
    $clock $missing $falling]
}
puts $handle ""
close $handle
report_clock_skew -digits 1 >> $out/clock.txt
report_clock_skew -hold -digits 1 >> $out/clock.txt
report_clock_latency -digits 1 >> $out/clock.txt

# Every report present
set sections {
  parasitics.txt "Parasitics"
  setup.txt "Startpoint"
  hold.txt "Startpoint"
  cross_boundary.txt "Cross-boundary paths"
  clock.txt "Clock insertion"
}
set present 0
dict for {file head} $sections {
  if {![file exists $out/$file]} continue
  set handle [open $out/$file]
  if {[string first $head [read $handle]] >= 0} { incr present }
  close $handle
}
figure "report sections" - "$present of [dict size $sections] in $out" [expr {$present == [dict size $sections] ? "ok" : "FAIL"}]
finish
