# lcs_top settings

# Outline of 2:1, in whole sites and rows
set die_width 487.08
set die_height 243.54

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M7

# Macros
set sram_masters {fakeram7_256x256 fakeram7_256x32}
set block_masters {lcs_part}

# Scan
set scan_chains {24 core_clk 25 core_clk 26 core_clk 27 dfe_clk 28 dfe_clk 29 reg_clk}
set scan_chain_limit 2000

# Placement
set place_density 0.60

# Keep a buffer on every port
# Repair once took the buffer off reg_rst_n, which then met the reset synchronizers' pins directly.
set port_buffers_kept 1

# Spare cells: clusters at the centres of grid squares whose corners lie within 25 um of the centre (the plan,
# section "Spare cells"); row pieces narrower and row stacks shorter than 25 um are channels
# The top's rows lie in four regions of the floorplan, each cut into squares of its own: the middle band between
# the matrix macros' rows (4 x 2 squares of 31.8 x 37.8 um), the matrix channel at each end (2 x 2 of 25.0 x 42.0)
# and the channel between the partitions' rows (8 x 1 of 45.0 x 9.9). One grid of 35 um squares over the die put 30
# clusters here, 1.7% of the cells, since its rows and columns fall across the band and the channels.
set spare_pitch 35.0
set spare_channel 25.0
set spare_regions {
  {359.82  84.00 487.08 159.54 4 2}
  {403.83   0.00 453.83  84.00 2 2}
  {403.83 159.54 453.83 243.54 2 2}
  {  0.00 116.64 359.82 126.54 8 1}
}
