# Hold slack of every near-critical endpoint of a routed level as the flow's last repair reads it
#
# The session is the finishing stage's: both corners loaded together, shift paths beside the functional ones, and
# the parasitics that sign-off's rules give for the routed layout (SPEF, written by flow/stages/extract.tcl). It
# writes each endpoint with hold slack under LIMIT ps at the fast corner, for scripts/hold_gap.py to set against
# sign-off's own reading of the same layout.

set stage hold_gap
set previous_stage final
set corners {slow fast}
set clock_tree_built 1
source flow/stages/load.tcl
set_propagated_clock [all_clocks]
source flow/stages/shift.tcl
read_spef $::env(SPEF)

set limit $::env(LIMIT)
set handle [open $::env(OUT) w]
puts $handle "endpoint\tstartpoint\tslack_ps"
set count 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit] {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $handle "$end\t$start\t[format %.3f [sta::time_sta_ui [$path slack]]]"
  incr count
}
close $handle
puts "hold_gap: wrote $::env(OUT), $count endpoints under $limit ps at the fast corner"
