# lcs_part settings

# Outline of 1.5:1, in whole sites and an even number of rows, sized for 56% after routing
# With an odd row count the edge rails' via stacks pushed M5 past the die's edge.
set die_width 174.96
set die_height 116.64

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
# The lane array between the bank rows is the densest part of the block, and global routing left single M4 edges
# over their adjusted capacity there, so placement also spreads cells for routability.
set place_density 0.55
set place_routability 1

# Spare cells: clusters on a grid of squares at most 35 um on a side, so that every site lies within 25 um of a
# cluster (the plan, section "Spare cells"); row pieces narrower and row stacks shorter than 25 um are channels
set spare_pitch 35.0
set spare_channel 25.0
