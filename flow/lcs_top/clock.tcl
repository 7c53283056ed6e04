# lcs_top clock tree

# Clock wires are estimated on M5, where the tree will run, instead of the platform's mean of all layers
set_wire_rc -clock -layer M5

# Tree cells and skew bound
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_skew 30

# Repair margins behind the tree
# The partitions keep their own margin for flat timing, so the top keeps only a little.
set setup_margin 5
set hold_margin 3
