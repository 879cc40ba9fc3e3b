# Wrangel-RTE macro: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["stream_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["sweep_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["dac_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_latency_cycles"
max = 34

[[goal]]
figure = "bench_samples_per_clock"
min = 2.0

# Outline fixed at RTL freeze: 3150.24 x 1969.38 um (1.6:1), the band below the tiles at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 6204500
