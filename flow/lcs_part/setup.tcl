# lcs_part settings

# Outline of 1.5:1, in whole sites and rows
set die_width 183.06
set die_height 122.04

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

# Macros
set sram_masters {fakeram_256x128 fakeram7_256x32 fakeram_256x64}
set block_masters {}

# Scan
set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk}
set scan_chain_limit 2000

# Placement
set place_density 0.60
