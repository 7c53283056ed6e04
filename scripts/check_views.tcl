# Read-back check of the hand-off views

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set report $::env(SIGNOFF)/$level/report.json
set out $::env(CHECK_OUT)
set code [dict get {slow SS typical TT fast FF} $corner]
set views $handoff/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tolerance_ps 1.0
file mkdir $out
set failed 0
set lines {}

# Record one line of the result
proc note {text {bad 0}} {
  global lines failed
  lappend lines $text
  puts "check_views: $text"
  if {$bad} { incr failed }
}

# Write the result and end the session with its verdict
proc finish {} {
  global lines failed level mode corner out
  set verdict [expr {$failed ? "FAIL" : "PASS"}]
  note "$level $mode $corner: $verdict"
  set handle [open $out/${level}_${mode}_$corner.txt w]
  puts $handle [join $lines \n]
  close $handle
  exit [expr {$failed ? 1 : 0}]
}

# Read one file, failing the check when it is missing or the reader refuses it
proc read_view {command file args} {
  if {![file readable $file]} {
    note "cannot read $file" 1
    finish
  }
  if {[catch { $command {*}$args $file } message]} {
    note "$command $file: $message" 1
    finish
  }
}

# Masters of the level
source flow/$level/setup.tcl

# Cells, SRAMs and the hardened blocks' abstracts
# The netlist holds tap cells, which only the LEF describes.
read_view read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_view read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_view read_lef $platform/lef/$master.lef
}
foreach master $block_masters {
  read_view read_lef $handoff/$master/$master.lef
}

# Timing views of this corner
# The SRAM views are typical-only, so every corner reads the same file. The sequential libraries are the copies of
# make views, which leave out the condition on the clock gates' falling arc as sign-off does.
set seq_dir $::env(LIBERTY)
foreach vt {RVT LVT SLVT} {
  read_view read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_view read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_view read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_view read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_view read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
foreach master $sram_masters {
  read_view read_liberty $lib_dir/$master.lib
}
foreach master $block_masters {
  read_view read_liberty $handoff/$master/${master}_$corner.lib
}

# Netlist, constraints and parasitics from the hand-off folder
read_view read_verilog $views/$level.v
if {[catch { link_design $level } message]} {
  note "link_design $level: $message" 1
  finish
}
read_view read_sdc $views/$level.$mode.$corner.sdc
read_view read_spef $views/${level}_$corner.spef

# Every driver with a load must be annotated, or the SPEF belongs to another netlist
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded 0
foreach name [regexp -all -inline -line {^ +\S+$} $text] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net eq ""} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { incr loaded }
}
note "parasitics: $loaded drivers with loads left without parasitics" [expr {$loaded != 0}]

# Checks as sign-off times them
# Sign-off times on chip variation with recovery, removal and clock-gating checks, on propagated clocks, which the
# hand-off SDC sets itself.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Sign-off's figures of this mode and corner
if {![file readable $report]} {
  note "no sign-off report $report" 1
  finish
}
set handle [open $report]
set json [read $handle]
close $handle

# Compare the worst setup and hold slack with sign-off's
foreach {side delay} {setup max hold min} {
  set key ${side}_slack_${mode}_${code}_ns
  set handoff_ps [expr {[worst_slack -$delay] * 1.0}]
  if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $json -> signoff_ns]} {
    note [format "%-6s %-5s %-7s %-5s sign-off missing (%s), hand-off %9.2f ps" $level $mode $corner $side $key $handoff_ps] 1
    continue
  }
  set signoff_ps [expr {$signoff_ns * 1000.0}]
  set difference [expr {$handoff_ps - $signoff_ps}]
  set bad [expr {abs($difference) > $tolerance_ps}]
  note [format "%-8s %-5s %-7s %-5s sign-off %9.2f ps  hand-off %9.2f ps  difference %6.2f ps  %s" \
    $level $mode $corner $side $signoff_ps $handoff_ps $difference [expr {$bad ? "FAIL" : "ok"}]] $bad
}

# Keep the worst paths for a look at any difference
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 2 > $out/${level}_${mode}_${corner}_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 2 >> $out/${level}_${mode}_${corner}_paths.txt
finish
