kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "ifft_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "edge_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[goal]]
figure = "bench_bins_per_cycle"
min = 24

[[goal]]
figure = "bench_tap_latency_cycles"
max = 14

[[goal]]
figure = "die_area_um2"
min = 96640
max = 96660

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02
