kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[power]
macro_mw.fakeram_256x64 = 2.5
# The drop takes 2.5 mW for each 64 bits of word, so 5.0 mW for each 256x128 line-store macro
macro_mw.fakeram_256x128 = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# FUNCTIONAL CLOCKS

[[timing.clock]]
name = "vclk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# SCAN SHIFT CLOCKS

[[timing.clock]]
name = "vclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# PORT BUDGETS

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "scl_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_line_cycles"
max = 1024

[[goal]]
figure = "bench_latency_cycles"
min = 18
max = 18

# OUTLINE
# The block's slot, fixed at its RTL freeze: 1.3 to 1 at 53% starting utilization, core 175.014 x 133.920 um
# inside a die of 179.334 x 138.240 um.

[[goal]]
figure = "die_area_um2"
min = 24790
max = 24792
