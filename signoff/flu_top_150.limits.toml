# Lisbon-FLU top, 150 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.5             # crossings between clk and pclk, and the asynchronous resets

# core clock 150 MHz, APB clock 50 MHz, scan shift 25 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.66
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

# clocks, resets and test ports in func: half the period of each port's clock
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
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

# outline: at most 10% over the 140 MHz grade's 12,113,399 um2, lanes at 52%
[[goal]]
figure = "die_area_um2"
max = 13320000
