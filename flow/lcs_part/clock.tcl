# lcs_part clock tree

# Clock wires are estimated on M5, where the tree will run, instead of the platform's mean of all layers
set_wire_rc -clock -layer M5

# Tree cells and skew bound
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_skew 30

# Repair margins behind the tree
# Hold in the flat top reads 4 to 6 ps worse than in the partition alone, so the partition keeps 6 ps in hand.
set setup_margin 5
set hold_margin 6
