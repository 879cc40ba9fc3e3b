# Wrangel-RTE tile: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline fixed at RTL freeze: 762.72 x 1107.54 um, the synthesized cell area at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 844800
