# lcs_top clock tree

# Clock wires are estimated on M5, where the tree will run, instead of the platform's mean of all layers
set_wire_rc -clock -layer M5

# Tree cells and skew bound
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_skew 30

# Repair margins behind the tree
# Setup repair aims 5 ps past the level's sign-off floor of +110 ps. The partitions keep their own hold margin for
# flat timing, so the top keeps only a little until the repair on extracted wires. That one reads the routed layout
# as sign-off extracts it (eco.tcl), so it aims at the level's floor of +7 ps plus the gap measured between its own
# reading and sign-off's: 2.03 ps, the most that the flow read any of 2,211 ends under 20 ps above sign-off on the
# first build of release 1.3 (make hold-gap, runs/top-hold-r7.rst), rounded up to 0.1 ps. Release 1.1 read the router's own extraction and kept 10 ps for the
# difference, after sign-off read a scan link of u_seq at +4.4 ps where the flow read +11.6 ps.
set setup_margin 115
set hold_margin 3
set eco_hold_margin 9.1

# Each SRAM's clock may move up to three tree levels earlier, where that helps hold at its inputs
set sram_clock_levels 3

# Hold repair on global routes mends only the ends that miss the margin
# By default it also pads ends that meet the margin, which cost about 650 buffers here for 15 ends that missed.
# The repair on extracted wires after detailed routing mends any end that routing takes under the margin.
set route_hold_missed_only 1

# Up to 14 sinks for each buffer at the lowest level of the tree
# Left to itself the tree builder filled the leaf clusters of core_clk to 7 sinks, mostly clock gates 7 to 13 um
# apart, so the tree had 90 buffers at its leaf level and drew 2.40 mW at the workload (release 1.0: 73 buffers,
# 2.25 mW), which raised idle power 6.6% over release 1.0. Twice the count gave 51 buffers that drive only sinks,
# against 74, and cut the top's standard-cell power at the workload from 3.57 to 3.26 mW. The partition keeps its
# own clusters: 14 there took its setup in the flow from +39.9 to +19.2 ps, under the level's sign-off floor.
set clock_cluster_size 14
