# Partition case settings

# Outline
set die_width 86.4
set die_height 57.6

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

# Macros
set sram_masters {fakeram_256x64}
set block_masters {}

# Scan
set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk}
set scan_chain_limit 2000
