# Spare cells for metal-only fixes
#
# Clusters stand on a square grid of pitch spare_pitch (the level's setting) over the standard-cell rows. Each grid
# point takes the free place nearest to it within its own grid square; a point whose square holds no free place
# gets no cluster. A row piece narrower than spare_channel is a pin channel between macros, so a cluster there
# stands on the channel's centre line at mid-depth, and each such channel takes one cluster. A stack of rows
# shorter than spare_channel with no row under or over it is a channel between macros' long sides, so a cluster
# there stands on its middle row. Macro halos hold no rows, so no cluster stands
# in one.
#
# add_spares runs ahead of the first global placement. It makes the cells, named spare_<cluster>_<cell> at the
# level's root, places them fixed (FIRM), and ties every input through the cluster's tie cell. Outputs stay open. Gates
# and tie cells are marked don't-touch, which keeps them out of repair. The flop and the clock gate stay free,
# since the tree builder stops on a don't-touch sink.
#
# The floorplan stage's scan swap has run by then and never sees a spare: the spare flop is a scan flop from the
# start, and clock_spares itself puts the spare gate's test enable on scan_en, as the swap does for every other gate.
#
# clock_spares runs after that placement and ahead of the scan chains. It hangs each cluster's flop and clock gate
# on the root net of the clock that most of the 20 nearest flops use, so the tree builder gives them a leaf of
# that domain and the chain of that domain takes the flop. The flop is never behind the spare gate. The gate's
# test enable goes to scan_en, as every gate's does; its enable is tied low and its output is open.

# Cluster mix: functions that a fix most often needs, from the netlists' most used cells and release 1.2's change
set spare_mix {
  inv_0   INVx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  buf_0   BUFx2_ASAP7_75t_R
  buf_1   BUFx4_ASAP7_75t_R
  nand2   NAND2x1_ASAP7_75t_R
  nor2    NOR2x1_ASAP7_75t_R
  aoi21   AOI21x1_ASAP7_75t_R
  oai21   OAI21x1_ASAP7_75t_R
  xor2    XOR2x2_ASAP7_75t_R
  flop    SDFHx1_ASAP7_75t_R
  icg     ICGx1_ASAP7_75t_R
  tie     TIELOx1_ASAP7_75t_R
}

# Free intervals of each row, in database units, with fixed cells (taps, end caps, spares) taken out
proc spare_free_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
  }
  set free {}
  foreach entry $rows {
    lassign $entry x0 y0 x1 y1 row
    dict set free $row [list [list $x0 $x1]]
  }
  set by_y {}
  foreach entry $rows {
    dict lappend by_y [lindex $entry 1] $entry
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $by_y [$box yMin]]} continue
    foreach entry [dict get $by_y [$box yMin]] {
      lassign $entry x0 y0 x1 y1 row
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
      dict set free $row [spare_cut [dict get $free $row] [$box xMin] [$box xMax]]
    }
  }
  list $rows $free
}

proc spare_cut {intervals from to} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$to <= $a || $from >= $b} { lappend result $interval; continue }
    if {$from > $a} { lappend result [list $a $from] }
    if {$to < $b} { lappend result [list $to $b] }
  }
  return $result
}

# Rows of the same extent stacked on this row without a gap: lowest and highest row's yMin
proc spare_stack {rows row_entry} {
  lassign $row_entry x0 y0 x1 y1
  set height [expr {$y1 - $y0}]
  set same {}
  foreach entry $rows {
    if {[lindex $entry 0] == $x0 && [lindex $entry 2] == $x1} { dict set same [lindex $entry 1] 1 }
  }
  set low $y0
  while {[dict exists $same [expr {$low - $height}]]} { set low [expr {$low - $height}] }
  set high $y0
  while {[dict exists $same [expr {$high + $height}]]} { set high [expr {$high + $height}] }
  list $low $high
}

proc add_spares {block pitch_um channel_um {regions {}}} {
  global spare_mix
  set db [ord::get_db]
  set pitch [ord::microns_to_dbu $pitch_um]
  set channel [ord::microns_to_dbu $channel_um]
  set width 0
  foreach {short master_name} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name" }
    incr width [$master getWidth]
  }
  # Grid points: each region, the die by default, is cut into equal squares, a grid point at the centre of each.
  # A region is {x0 y0 x1 y1 columns rows} in um; the die's squares are no wider and no taller than the pitch.
  set die [$block getDieArea]
  if {![llength $regions]} {
    set regions [list [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
      [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] \
      [expr {int(ceil(double([$die dx]) / $pitch))}] [expr {int(ceil(double([$die dy]) / $pitch))}]]]
  }
  set points {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1 columns grid_rows
    set pitch_x [expr {([ord::microns_to_dbu $x1] - [ord::microns_to_dbu $x0]) / $columns}]
    set pitch_y [expr {([ord::microns_to_dbu $y1] - [ord::microns_to_dbu $y0]) / $grid_rows}]
    set reach [expr {hypot($pitch_x / 2.0, $pitch_y / 2.0)}]
    puts [format "spares: region (%.2f, %.2f) to (%.2f, %.2f) um, %d x %d squares of %.2f x %.2f um, corners %.2f um from the centre" \
      $x0 $y0 $x1 $y1 $columns $grid_rows [ord::dbu_to_microns $pitch_x] [ord::dbu_to_microns $pitch_y] \
      [ord::dbu_to_microns [expr {int($reach)}]]]
    for {set j 0} {$j < $grid_rows} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        lappend points [list [expr {[ord::microns_to_dbu $x0] + $pitch_x / 2 + $i * $pitch_x}] \
          [expr {[ord::microns_to_dbu $y0] + $pitch_y / 2 + $j * $pitch_y}] $pitch_x $pitch_y]
      }
    }
  }
  lassign [spare_free_rows $block] rows free
  set placed {}
  set channels_used {}
  set cluster 0
  set dropped 0
  set merged 0
  foreach point $points {
    lassign $point gx gy pitch_x pitch_y
    # Nearest free place whose cluster centre lies in this grid square, in a pin channel only if the channel has
    # no cluster yet
    set best {}
    foreach entry $rows {
      lassign $entry x0 y0 x1 y1 row
      if {$x1 - $x0 < $channel && [dict exists $channels_used [list $x0 $x1 {*}[spare_stack $rows $entry]]]} continue
      set centre_y [expr {($y0 + $y1) / 2}]
      if {abs($centre_y - $gy) > $pitch_y / 2} continue
      set site [[$row getSite] getWidth]
      foreach interval [dict get $free $row] {
        lassign $interval a b
        if {$b - $a < $width} continue
        set x [expr {max($a, min($b - $width, $gx - $width / 2))}]
        set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
        if {$x + $width > $b} continue
        set dx [expr {$x + $width / 2 - $gx}]
        if {abs($dx) > $pitch_x / 2} continue
        set distance [expr {hypot($dx, $centre_y - $gy)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $entry] }
      }
    }
    if {$best eq ""} { incr dropped; continue }
    set entry [lindex $best 1]
    lassign $entry x0 y0 x1 y1 row
    set target_x $gx
    # A narrow row piece is a pin channel: its centre line, at mid-depth of its stack of rows
    if {$x1 - $x0 < $channel} {
      set target_x [expr {($x0 + $x1) / 2}]
      lassign [spare_stack $rows $entry] low high
      dict set channels_used [list $x0 $x1 $low $high] 1
      set middle [expr {$low + (($high - $low) / (2 * ($y1 - $y0))) * ($y1 - $y0)}]
      set entry [lsearch -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $rows $x0] $middle]
    } else {
      # A short stack of wide rows with no row under or over it is a channel along macros' long sides: its
      # middle row
      lassign [spare_stack $rows $entry] low high
      set height [expr {$y1 - $y0}]
      set beside 0
      foreach other $rows {
        lassign $other ox0 oy0 ox1
        if {($oy0 == $low - $height || $oy0 == $high + $height) && $ox0 < $x1 && $ox1 > $x0} { set beside 1 }
      }
      if {!$beside && $high + $height - $low < $channel} {
        set middle [expr {$low + (($high - $low) / (2 * ($y1 - $y0))) * ($y1 - $y0)}]
        set entry [lsearch -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $rows $x0] $middle]
      }
    }
    lassign $entry x0 y0 x1 y1 row
    # Free place in that row nearest the target
    set site [[$row getSite] getWidth]
    set spot {}
    foreach interval [dict get $free $row] {
      lassign $interval a b
      if {$b - $a < $width} continue
      set x [expr {max($a, min($b - $width, $target_x - $width / 2))}]
      set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
      if {$x + $width > $b} continue
      set distance [expr {abs($x + $width / 2 - $target_x)}]
      if {$spot eq "" || $distance < [lindex $spot 0]} { set spot [list $distance $x] }
    }
    if {$spot eq ""} { incr dropped; continue }
    set x [lindex $spot 1]
    set centre [list [expr {$x + $width / 2}] [expr {($y0 + $y1) / 2}]]
    # Two grid points that reach the same channel share its cluster
    set near 0
    foreach other $placed {
      if {hypot([lindex $other 0] - [lindex $centre 0], [lindex $other 1] - [lindex $centre 1]) < min($pitch_x, $pitch_y) / 2} {
        set near 1
      }
    }
    if {$near} { incr merged; continue }
    lappend placed $centre

    # Cells of the cluster, side by side in one row
    set orient [$row getOrient]
    set tie_net [odb::dbNet_create $block [format "spare_%02d_tie_lo" $cluster]]
    set cells {}
    foreach {short master_name} $spare_mix {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] [format "spare_%02d_%s" $cluster $short]]
      $inst setOrient $orient
      $inst setLocation $x $y0
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
      dict set cells $short $inst
    }
    [[dict get $cells tie] findITerm L] connect $tie_net
    foreach {short master_name} $spare_mix {
      if {$short eq "tie"} continue
      set inst [dict get $cells $short]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        # Clock, test enable and scan input are wired by clock_spares and the scan chains
        if {$pin in {CLK SE SI}} continue
        $iterm connect $tie_net
      }
    }
    lassign [lmap value $centre { ord::dbu_to_microns $value }] cx cy
    puts [format "spares: cluster %02d at (%.2f, %.2f) um, grid point (%.2f, %.2f) um" $cluster $cx $cy \
      [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy]]
    # The cluster's place is no longer free
    dict set free $row [spare_cut [dict get $free $row] [lindex $spot 1] $x]
    incr cluster
  }
  global_connect

  # Gates, tie cells and their tie nets stay out of repair
  set touched 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    incr touched
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
  }
  set count [expr {$cluster * [llength $spare_mix] / 2}]
  puts "spares: $cluster clusters of [expr {[llength $spare_mix] / 2}] cells, $count cells, $touched marked don't-touch;\
    $dropped grid points without a free place, $merged sharing a channel's cluster"
  return $cluster
}

# Clock of each cluster's flop and clock gate, from the flops around it
proc clock_spares {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![is_flop $inst]} continue
    set clock [clock_of $inst]
    if {$clock eq ""} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $clock]
  }
  set scan_enable [[$block findBTerm scan_en] getNet]
  set clusters 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_flop$} [$inst getName] -> cluster]} continue
    lassign [$inst getLocation] x y
    set nearest [lrange [lsort -real -index 0 [lmap flop $flops {
      list [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}] [lindex $flop 2]
    }]] 0 19]
    set votes {}
    foreach entry $nearest { dict incr votes [lindex $entry 1] }
    set clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    set root [[$block findBTerm $clock] getNet]
    [$inst findITerm CLK] connect $root
    set gate [$block findInst "spare_${cluster}_icg"]
    [$gate findITerm CLK] connect $root
    [$gate findITerm SE] connect $scan_enable
    [$inst findITerm SE] connect $scan_enable
    puts "spares: cluster $cluster on $clock ([dict get $votes $clock] of [llength $nearest] nearest flops)"
    incr clusters
  }
  return $clusters
}
