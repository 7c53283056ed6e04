# lcs_top floorplan

proc macros_of {master} {
  lsort -dictionary [lmap cell [get_cells -filter "ref_name == $master" *] { get_full_name $cell }]
}

proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set partitions [macros_of lcs_part]
set matrix_stores [macros_of fakeram7_256x256]
set delay_line [macros_of fakeram7_256x32]
puts "floorplan: [llength $partitions] partitions, [llength $matrix_stores] matrix macros, [llength $delay_line] delay line"
if {[llength $partitions] != 4 || [llength $matrix_stores] != 4 || [llength $delay_line] != 1} {
  error "floorplan: expected four partitions, four matrix macros and one delay line"
}

# Partitions as a 2x2 cluster in the west, the northern pair mirrored
# The interface pins of each partition sit near its north end, so the mirrored pair brings them to the middle
# channel too. The mirrored pair is moved up onto the tracks by up to 0.06 um, so the channels are asked at 9.9 um
# to stay within 10 um.
set channel 9.9
lassign [master_size [lindex $partitions 0]] part_width part_height
foreach part $partitions index {0 1 2 3} {
  set x [expr {($index % 2) * ($part_width + $channel)}]
  set y [expr {($index / 2) * ($part_height + $channel)}]
  place_macro -macro_name $part -location [list $x $y] -orientation [lindex {R0 R0 MX MX} $index]
}
set cluster_width [expr {2 * $part_width + $channel}]

# Matrix macros in two columns whose pin edges face a 50 um channel, two at each end of the top region
# The western column is mirrored to face east. The northern macros are also flipped, so that the clock and
# control pins of all four lie towards the middle band.
set store_channel 50.0
lassign [master_size [lindex $matrix_stores 0]] store_width store_height
set east_column [expr {$die_width - $store_width}]
set west_column [expr {$east_column - $store_channel - $store_width}]
foreach store $matrix_stores index {0 1 2 3} {
  set north [expr {$index / 2}]
  set pins_west [expr {$index % 2}]
  set x [expr {$pins_west ? $east_column : $west_column}]
  set y [expr {$north ? $die_height - $store_height : 0}]
  set orientation [lindex {MY R0 R180 MX} [expr {2 * $north + $pins_west}]]
  place_macro -macro_name $store -location [list $x $y] -orientation $orientation
}

# Delay line in the channel between the southern matrix macros, its pins west, above the receive logic
lassign [master_size $delay_line] line_width line_height
set channel_west [expr {$west_column + $store_width}]
place_macro -macro_name $delay_line -orientation R0 \
  -location [list [expr {$channel_west + ($store_channel - $line_width) / 2}] [expr {$store_height - $line_height}]]

# Keep-outs and taps
# Row pieces under 14 um would get no tap, so they are dropped; the narrow channels between partitions are
# left to routing.
set macro_halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Power grid with M7 straps running north and south over the partitions' M6 supply pins
# The M7 pairs repeat every 5.4 um. At 10.8 um the drop run put each partition's current on a node up to 2 um of
# M6 from the nearest M7 strap of its net, and the top's VDD read 0.92%, against 0.64% at 5.4 um.
# V6 cuts get a wider pitch than pdngen's default, whose 34 nm spacing breaks the deck's rule.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lcs_part} -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo [list $macro_halo $macro_halo]
# The SRAM pins take single-cut vias, two to a strap: pdngen's own arrays leave M4 patches 96 nm tall, an even
# multiple of the width that the deck forbids, and reach to within 24 nm of the signal pins' wires.
add_pdn_connect -grid sram -layers {M4 M5} -fixed_vias VIA45 -max_columns 2
pdngen

# Pins
# Receive and probe pins on the south edge of the top region, register, trigger and scan ports on its north
# edge, the matrix port on the east edge, and none on the west edge, which belongs to the partitions.
set south_ports [lmap port [get_ports {rx_* probe_* dfe_clk dfe_rst_n}] { get_full_name $port }]
set north_ports [lmap port [get_ports {csr_* slot_trigger scan_* reg_clk reg_rst_n}] { get_full_name $port }]
set east_ports [lmap port [get_ports {mat_* core_clk core_rst_n}] { get_full_name $port }]
set channel_east [expr {$channel_west + $store_channel}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$channel_west + 1.0}]-[expr {$channel_east - 1.0}]
set_io_pin_constraint -pin_names $north_ports -region top:[expr {$channel_west + 1.0}]-[expr {$channel_east - 1.0}]
set_io_pin_constraint -pin_names $east_ports -region right:[expr {$store_height + 4.0}]-[expr {$die_height - $store_height - 4.0}]
place_pins -hor_layers M4 -ver_layers M5
