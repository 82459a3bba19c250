# trk_cam_1200: the camera partition of the 1.2 GHz speed grade.
kind = "block"
kit = "asap7"
# twice the partition's planned size of about 39,000 cells, as corrected at release 1.0's RTL freeze
cells = 78000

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

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0

[limits]
ir_drop_pct = 0.5
