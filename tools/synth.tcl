# Synthesis with gatesyn

# Arguments: level, output folder, file list, then black boxes
lassign $argv level out_dir file_list
set black_boxes [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
puts "synth: $level into $out_dir"

# Cells at the slow corner, three thresholds
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros last, since the first library sets the units
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_256x256} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells left out
# Flops without a scan twin stay out, so that every functional flop can be swapped for SDFH later
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Sources
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $handle
set options [list -top $level]
foreach box $black_boxes { lappend options -blackbox $box }
# Reset inputs of the top
# Named, the synchronized resets are taken as synchronous resets everywhere. Found by their use alone, they were taken
# as data once the handshakes' late stages lost their reset, and 690 register bits lost their clock gates.
if {$level eq "lcs_top"} { set_reset_inputs {core_rst_n dfe_rst_n reg_rst_n} }
read_rtl {*}$options {*}$sources

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates from the kit
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Modules kept for counting only, with logic optimised across their borders
set_keep_hierarchy -all -across

# Constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Build
synthesize -effort high -stages $out_dir/hints
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt

# Threshold shares
set counts [dict create R 0 L 0 SL 0]
set handle [open $out_dir/cells_flat.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*([0-9]+)\s+[0-9.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count vt]} { dict incr counts $vt $count }
}
close $handle
set total 0
foreach vt {R L SL} { incr total [dict get $counts $vt] }
puts "synth: $total kit cells, SLVT [format %.1f [expr {100.0 * [dict get $counts SL] / max(1, $total)}]]%, LVT [format %.1f [expr {100.0 * [dict get $counts L] / max(1, $total)}]]%, RVT [format %.1f [expr {100.0 * [dict get $counts R] / max(1, $total)}]]%"
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints
write_netlist -flat $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
