kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = ["rast_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_cull_rate_pct"
min = 95

[[goal]]
figure = "bench_descent_rate_pct"
min = 95

[[goal]]
figure = "bench_bucket_rate_pct"
min = 95

[[goal]]
figure = "bench_out_rate_pct"
min = 95

[[goal]]
figure = "bench_band_latency_cycles"
max = 6

# outline fixed at RTL freeze: 52% utilization and a 3:2 rectangle
[[goal]]
figure = "die_area_um2"
max = 3778100

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.497
max = 1.503
