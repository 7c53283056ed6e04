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

# Spare cells: clusters on a grid of squares at most 35 um on a side, so that every site lies within 25 um of a
# cluster (the plan, section "Spare cells"); row pieces narrower and row stacks shorter than 25 um are channels
set spare_pitch 35.0
set spare_channel 25.0
