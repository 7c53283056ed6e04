# lcs_part floorplan

proc macros_of {master} {
  lsort -dictionary [lmap cell [get_cells -filter "ref_name == $master" *] { get_full_name $cell }]
}

proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set block_buffer [macros_of fakeram_256x128]
set chip_buffer [macros_of fakeram7_256x32]
set banks [macros_of fakeram_256x64]
puts "floorplan: [llength $block_buffer] block buffer, [llength $chip_buffer] chip buffer, [llength $banks] banks"
if {[llength $block_buffer] != 1 || [llength $chip_buffer] != 1 || [llength $banks] != 8} {
  error "floorplan: expected one block buffer, one chip buffer and eight banks"
}

# Buffers west of the lanes, facing each other across a shared pin channel
set buffer_channel 20.0
lassign [master_size $block_buffer] buffer_width buffer_height
place_macro -macro_name $block_buffer -orientation MY \
  -location [list 0 [expr {($die_height - $buffer_height) / 2}]]
lassign [master_size $chip_buffer] chip_width chip_height
place_macro -macro_name $chip_buffer -orientation R0 \
  -location [list [expr {$buffer_width + $buffer_channel}] [expr {($die_height - $chip_height) / 2}]]

# Banks in facing pairs, two pairs on the south edge and two on the north edge, the lane array between
# Bank 2k faces bank 2k+1 across their shared pin channel. The north row is mirrored so that the clock and
# control pins of every bank sit at its end next to the lanes.
set pair_channel 20.0
set east_margin 18.0
lassign [master_size [lindex $banks 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $pair_channel}]
set banks_west [expr {$die_width - $east_margin - 2 * $pair_width}]
foreach bank $banks index {0 1 2 3 4 5 6 7} {
  set pair [expr {$index / 2}]
  set north [expr {$pair / 2}]
  set pins_west [expr {$index % 2}]
  set x [expr {$banks_west + ($pair % 2) * $pair_width + $pins_west * ($bank_width + $pair_channel)}]
  set y [expr {$north ? $die_height - $bank_height : 0}]
  set orientation [lindex {MY R0 R180 MX} [expr {2 * $north + $pins_west}]]
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
}

# Keep-outs and taps
# Row pieces under 14 um would get no tap, so they are dropped
set macro_halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Power grid ending on M6 straps, which are the supply pins
# The top feeds the partition only where its bump squares fall, so current spreads sideways through M5 and M6 over
# up to 50 um. Wide straps at half the stock pitch cut the drop between those feeds about six times.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.6 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
# The rails join the wide M5 straps through two columns of vias only, which leaves the M3 tracks beneath free.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo [list $macro_halo $macro_halo]
# The SRAM pins take single-cut vias, two to a strap: pdngen's own arrays leave M4 patches 96 nm tall, an even
# multiple of the width that the deck forbids, and reach to within 24 nm of the signal pins' wires.
add_pdn_connect -grid sram -layers {M4 M5} -fixed_vias VIA45 -max_columns 2
pdngen

# Pins on the east edge near the north end
# The mirrored instances at the top then bring the pins of all four partitions to the middle of the die.
set pin_span 40.0
set ports [lmap port [get_ports *] { get_full_name $port }]
set_io_pin_constraint -pin_names $ports -region right:[expr {$die_height - $pin_span}]-[expr {$die_height - 1.0}]
place_pins -hor_layers M4 -ver_layers M5
