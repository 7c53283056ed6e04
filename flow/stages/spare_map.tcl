# Spare map of a routed level: each spare cell's name, cell, place and clock domain
#
# The clock of a cluster's flop and clock gate is traced back to its clock port. Every cell of a cluster is listed
# with that domain, the one whose tree a fix that uses the cluster's flop or gate hangs on.

set stage spare_map
set previous_stage final
source flow/stages/load.tcl
source flow/scan/trace.tcl
set db_block [ord::get_db_block]

# Domain of each cluster, from its flop
set domains {}
foreach inst [$db_block getInsts] {
  if {[regexp {^spare_(\d+)_(flop|icg)$} [$inst getName] -> cluster kind]} {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { error "spare_map: [$inst getName] has no clock" }
    if {[dict exists $domains $cluster] && [dict get $domains $cluster] ne $clock} {
      error "spare_map: the flop and the clock gate of cluster $cluster are on different clocks"
    }
    dict set domains $cluster $clock
  }
}

set rows {}
foreach inst [$db_block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind]} continue
  if {![dict exists $domains $cluster]} { error "spare_map: cluster $cluster has no clocked flop" }
  lassign [$inst getLocation] x y
  lappend rows [list [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] [$inst getOrient] \
    [dict get $domains $cluster]]
}
set handle [open $build/spares.csv w]
puts $handle "# Spare cells of $block, written by flow/stages/spare_map.tcl from the routed database"
puts $handle "# Location is the cell's lower left corner in um; clock is the domain of the cluster's flop and clock gate"
puts $handle "name,cell,x_um,y_um,orientation,clock"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $handle [join $row ,]
}
close $handle
puts "spare_map: wrote $build/spares.csv, [llength $rows] cells in [dict size $domains] clusters"
