# Urubamba-BME top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the planned 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.25             # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.5
fakeram7_256x32 = 1.2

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

# core_clk divided by two at the block root, and its copy forwarded to the AXI master
[[timing.clock]]
name = ["axi_clk", "axi_clk_out"]
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.010, 0.040]

# Lane inputs: center-aligned DDR, valid 330 ps either side of each forwarded edge
[[timing.port]]
name = ["lane_data*", "lane_frame*"]
modes = ["func"]
input_ns = [0.330, 0.687]
both_edges = true
against = "pin"

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["rpt_*", "slot_strobe"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["bus_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan ports also exist in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift, against the 100 MHz shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_score_cycles"
max = 1099

[[goal]]
figure = "bench_lane_samples_per_kcycle"
min = 799

# Outline at RTL freeze: the top's own cells and SRAMs at 53% of the die less the partitions
[[goal]]
figure = "die_area_um2"
max = 62700
