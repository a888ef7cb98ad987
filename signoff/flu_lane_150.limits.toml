# Lisbon-FLU lighting lane, 150 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the planned 18,000

[limits]
ir_drop_pct = 1.5              # the lane's share of the 3% static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock: 150 MHz in func, 25 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.66
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.2]

# outline: at most 10% over the 140 MHz grade's 1,710,413 um2, at 52% at first placement
[[goal]]
figure = "die_area_um2"
max = 1880000
