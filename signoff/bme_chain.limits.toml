# Urubamba-BME sub-array chain partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000 cells

[limits]
ir_drop_pct = 0.75             # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Scan shift is driven on the core_clk pin
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.010, 0.040]

# Outline at RTL freeze: 4,210 um2 of routed cells at 58%, in the partition column
[[goal]]
figure = "die_area_um2"
max = 7300
