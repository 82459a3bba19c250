kind = "block"
kit = "asap7"
cells = 28000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "cam*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "pose_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_2048x39 = 1.4

[limits]
ir_drop_pct = 1.9

[[goal]]
figure = "bench_lane_rate"
min = 0.8

[[goal]]
figure = "bench_iteration_cycles"
max = 640

[[goal]]
figure = "die_area_um2"
max = 194892
