# Drop sensitivity of the partition grid

# Loads the routed partition with each instance's power from a sign-off run, feeds each net at the bump windows of
# the worst alignment and scales the resistance of chosen layers, to show which part of the grid carries the drop.
set stage ir_sensitivity
set previous_stage final
set corners {typical}
set clock_tree_built 1
source flow/stages/load.tcl
set db_block [ord::get_db_block]
set tech [ord::get_db_tech]
set case $::env(CASE)

# Scale the layers' resistance
# The values per square are the extraction rules' own, so that only ratios between cases are read.
set scales [expr {[info exists ::env(SCALES)] ? $::env(SCALES) : {}}]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2} {
  set scale [expr {[dict exists $scales $layer] ? [dict get $scales $layer] : 1.0}]
  [$tech findLayer $layer] setResistance [expr {$ohms * $scale}]
}

# Set each instance's power from the sign-off run, with each SRAM's count added
set counts {}
set handle [open signoff/lcs_part.toml]
foreach line [split [read $handle] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} { dict set counts $master [expr {$milliwatts * 1e-3}] }
}
close $handle
set instances [dict create]
foreach inst [$db_block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }
set handle [open $::env(POWER_TSV)]
gets $handle
set total 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name master - - - watts
  if {[dict exists $counts $master]} { set watts [expr {$watts + [dict get $counts $master]}] }
  if {$watts == 0.0} continue
  set key [string map {\\ {}} $name]
  if {![dict exists $instances $key]} { error "ir_sensitivity: no instance $name" }
  set_pdnsim_inst_power -inst [[dict get $instances $key] getName] -power $watts
  set total [expr {$total + $watts}]
}
close $handle
puts "ir_sensitivity: $case, [format %.2f [expr {$total * 1e3}]] mW"

# Feed each net at its windows
# Centres of the worst alignment of the bump grid, as flow/stages/feeds.tcl found it
set windows {VDD {{37.5 37.5} {87.5 87.5} {137.5 37.5}} VSS {{37.5 87.5} {87.5 37.5} {137.5 87.5}}}
file mkdir $build/ir_sensitivity
foreach net_name {VDD VSS} {
  set supply [expr {$net_name eq "VDD" ? 0.7 : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $supply
  set sources $build/ir_sensitivity/$net_name.vsrc
  set handle [open $sources w]
  foreach centre [dict get $windows $net_name] { puts $handle "[join $centre {, }], 20, $supply" }
  close $handle
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $build/ir_sensitivity/${case}_$net_name.csv
  set handle [open $build/ir_sensitivity/${case}_$net_name.csv]
  gets $handle
  set worst 0.0
  while {[gets $handle line] >= 0} { set worst [expr {max($worst, abs([lindex [split $line ,] end] - $supply))}] }
  close $handle
  puts "ir_sensitivity: $case $net_name [format %.3f [expr {100.0 * $worst / 0.7}]]%"
}
