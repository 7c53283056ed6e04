# Frigate-LCS top (lcs_top): limits from the specification

kind = "block"
kit = "asap7"

# planned 15,000 cells of its own; the ceiling is twice that
cells = 30000

[limits]
# static IR of 3% per rail at 1.25 times full-load power, shared as 1.0% here and 1.0% in each partition at 1.0 times
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 2.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "dfe_clk"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz on every clock port
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "dfe_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# receive stream, south edge, dfe_clk
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# probe chips, south edge, dfe_clk
[[timing.port]]
name = "probe_*"
modes = ["func"]
output_ns = [0.0, 0.8]

# slot trigger, north edge, dfe_clk
[[timing.port]]
name = "slot_trigger"
modes = ["func"]
input_ns = [0.0, 0.4]

# register port, north edge, reg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# matrix port, east edge, core_clk
[[timing.port]]
name = "mat_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# scan data in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# a block of 128 chips is cleared against all 16 probes within 9,000 cycles
[[goal]]
figure = "bench_block_cycles"
max = 9000

# outline frozen with the RTL: 493.56 x 246.78 um, sized for 56% routed partition utilization
[[goal]]
figure = "die_area_um2"
max = 121801
