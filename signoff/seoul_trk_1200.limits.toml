# seoul_trk_1200: the top level of the 1.2 GHz speed grade, in release 1.2's outline and pins.
kind = "block"
kit = "asap7"
# twice the top's own planned size of about 41,000 cells, as corrected at release 1.0's RTL freeze
cells = 82000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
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

# the die of release 1.2: 509.76 x 382.32 um
[[goal]]
figure = "die_area_um2"
max = 194892
