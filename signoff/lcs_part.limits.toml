# Frigate-LCS partition (lcs_part): limits from the specification

kind = "block"
kit = "asap7"

# planned 26,000 cells; the ceiling is twice that
cells = 52000

[limits]
# static IR of 3% per rail at 1.25 times full-load power, shared as 1.0% here and 1.0% at the top at 1.0 times
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# a block of 128 chips is cleared against all 16 probes within 9,000 cycles
[[goal]]
figure = "bench_block_cycles"
max = 9000

# outline frozen with the RTL: 177.39 x 118.26 um, sized for 56% routed partition utilization
[[goal]]
figure = "die_area_um2"
max = 20979
