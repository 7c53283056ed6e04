# Scan flop swap

source flow/scan/trace.tcl
set db_block [ord::get_db_block]
set scan_enable [[$db_block findBTerm scan_en] getNet]

# Keep the synchronizers out of the chains
set synchronizers [synchronizer_flops $db_block]
puts "scan: [llength $synchronizers] synchronizer flops stay unscanned"

# Replace every other flop by its mux-D twin of the same size and threshold
# The twin has two more pins, so the flop is made anew under its own name.
set swapped 0
set left {}
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    if {[is_flop $inst] && ![string match SDF* $master]} { lappend left [$inst getName] }
    continue
  }
  if {$inst in $synchronizers} continue
  set twin [[ord::get_db] findMaster SDF${edge}${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "scan: no scan twin for $master" }
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $db_block $twin $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $left] flops without a scan twin"
foreach name [lrange $left 0 9] { puts "scan:   $name" }

# Give clock gates whose test enable is tied off the shift enable
set opened 0
foreach inst [$db_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  if {$driver eq "" || ([string match *dbITerm* $driver] && [string match TIE* [[[$driver getInst] getMaster] getName]])} {
    $test_enable connect $scan_enable
    incr opened
  }
}
puts "scan: $opened clock gates get scan_en as test enable"

# Supplies of the new flops
global_connect
