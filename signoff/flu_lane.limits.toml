# Lisbon-FLU lighting lane: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the planned 18,000

[limits]
ir_drop_pct = 1.5              # the lane's share of the 3% static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock: 140 MHz in func, 25 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.2]

# outline at RTL freeze: cells and tables at 52% of the core at first placement
[[goal]]
figure = "die_area_um2"
max = 1720000
