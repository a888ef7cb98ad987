# Lisbon-FLU top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.0             # crossings between clk and pclk, and the asynchronous resets

# core clock 140 MHz, APB clock 50 MHz, scan shift 25 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.2]

# fragment link from the rasterizer
[[timing.port]]
name = ["frag_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

# color link to the texture combiner
[[timing.port]]
name = ["color_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# APB3 on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and test ports in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.57]
output_ns = [0.0, 3.57]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained rate with eight lights, and latency into an empty unit
[[goal]]
figure = "bench_cycles_per_fragment"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 36

# outline at RTL freeze: three lanes at 52%, two 60 um channels, 3:2 die
[[goal]]
figure = "die_area_um2"
max = 12200000
