# lcs_part clock tree

# Clock wires are estimated on M5, where the tree will run, instead of the platform's mean of all layers
set_wire_rc -clock -layer M5

# Tree cells and skew bound
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_skew 30

# Each SRAM's clock may move one tree level earlier, where that helps hold at its inputs
# The inputs miss hold against the macros' 50 ps hold time with 200 ps of setup in hand, and the read data
# gains setup when the clock comes earlier. Three levels put the SRAMs' gates on nets high in the tree, whose
# longer wires made every register 37 ps later at the tree stage (mean 257.6 ps, against 220.9 ps with no move);
# the top then clocked its own registers later to match, in a tree that drew 0.07 mW more. One level keeps the
# registers at 217 ps and leaves fewer hold buffers (176 against 228), since the registers' inputs lose less.
set sram_clock_levels 1

# Scan links ordered by clock arrival, in bins of 5 ps
# A link within a bin keeps at least the flop's clock-to-output less its hold time, 5 ps and the margin in hand.
set scan_order_bin 5.0

# Repair margins behind the tree
# Hold in the flat top reads 4 to 6 ps worse than in the partition alone, so the partition keeps 6 ps in hand.
set setup_margin 5
set hold_margin 6

# Hold repair on extracted wires aims further
# Sign-off reads this level's hold about 1 ps under the flow's extraction, and the level must keep +7 ps.
set eco_hold_margin 9

# Hold repair on global routes mends only the ends that miss the margin
# Padding the ends that met it cost 752 buffers here for 6 ends that missed by 3 ps in all. The repair on
# extracted wires after detailed routing mends any end that routing takes under the margin.
set route_hold_missed_only 1
