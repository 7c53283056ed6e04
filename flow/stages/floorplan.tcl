# Floorplan stage

set stage floorplan
source flow/stages/load.tcl

# Die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros, taps, grid and pins of the block
source flow/$block/floorplan.tcl

# Drop the supply vias whose M4 patch the deck forbids
# Where an M5 strap ends over the edge of an SRAM, pdngen sizes the M4 patch of its cuts to the supply pin's 96 nm
# height, an even multiple of the M4 width, and the patch can come within 24 nm of a signal pin's wire. The pin
# keeps its vias under the straps that cross it whole.
set db_block [ord::get_db_block]
set m4_width [[[ord::get_db_tech] findLayer M4] getWidth]
set dropped 0
foreach net {VDD VSS} {
  foreach wire [[$db_block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      foreach via_box [[$box getBlockVia] getBoxes] {
        set layer [$via_box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M4"} continue
        set height [expr {[$via_box yMax] - [$via_box yMin]}]
        if {$height % (2 * $m4_width) == 0} {
          odb::dbSBox_destroy $box
          incr dropped
          break
        }
      }
    }
  }
}
puts "floorplan: dropped $dropped supply vias with an M4 patch of an even multiple of its width"

# Scan flops
source flow/scan/swap.tcl

# Database
write_db $build/floorplan.odb
write_def $build/floorplan.def
puts "floorplan: wrote $build/floorplan.odb"
