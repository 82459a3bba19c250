kind = "block"
kit = "asap7"
cells = 56000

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

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0

[limits]
ir_drop_pct = 0.5

[[goal]]
figure = "die_area_um2"
max = 32565
