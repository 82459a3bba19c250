include = "signoff/trk_cam_1200.limits.toml"
design = "build/grade_1200/trk_cam_1200.json"

[files]
synth = "build/grade_1200/trk_cam/synth/netlist.v"
def = "build/grade_1200/trk_cam/6_final.def"
gds = "build/grade_1200/trk_cam/6_final.gds"

[[mode]]
name = "func"
sdc = ["grade_1200/constraints/trk_cam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade_1200/constraints/trk_cam_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the partition is tested where it stands, in the top's bench, which holds the record SRAMs too
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

# partition budgets, against the mean clock arrival
[[timing.port]]
name = ["cam_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["dl_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = ["ul_*"]
modes = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["ring_in*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow"

[[crossing]]
scheme = "synchroniser"
from = ["bist_busy_level", "u_bist.done", "u_counters.quiet", "u_frame_control.frame_dropped"]
reason = "status levels into the ring domain through the two-flop synchronizer u_registers.u_status_sync"

[[crossing]]
scheme = "qualified"
from = ["u_counters.samples", "u_counters.sample_cycles", "u_counters.iteration_max"]
reason = "counters that stand still while quiet is set, captured under the synchronized quiet level"

[[crossing]]
scheme = "qualified"
from = ["u_frame_control.bist_result"]
reason = "BIST result that stands still once done is set, captured under the synchronized done level"

[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
