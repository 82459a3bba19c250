include = ["signoff/seoul_trk_1200.limits.toml", "signoff/seoul_trk_1200_bumps.toml"]
design = "build/grade_1200/seoul_trk_1200.json"
# the top is timed, simulated and traced with its four partitions, so every tool gets twice its time-out
patience = 2

[files]
synth = "build/grade_1200/seoul_trk/synth/netlist.v"
def = "build/grade_1200/seoul_trk/6_final.def"
gds = "build/grade_1200/seoul_trk/6_final.gds"

# a drop-in for release 1.2: its die, pins and their order are kept, and everything inside is laid out again
[frozen]
start = "build/vt/seoul_trk/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces release 1.2 in the same socket, so its die pins and outline stay; the partitions, SRAMs, grid and cells are placed again"

# release 1.1's bound on the pose port's departure from orthogonality, in units of 2^-28
[[goal]]
figure = "bench_rotation_departure"
max = 69414

[[mode]]
name = "func"
sdc = ["grade_1200/constraints/seoul_trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade_1200/constraints/seoul_trk_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "trk_cam"
lef = "build/grade_1200/trk_cam/views/trk_cam.lef"
gds = "build/grade_1200/trk_cam/6_final.gds"
# the partition's own run is the speed grade's, not release 1.2's under the macro's name
report = "build/signoff/trk_cam_1200/report.json"
lib = { slow = "build/grade_1200/trk_cam/views/trk_cam_slow.lib", typical = "build/grade_1200/trk_cam/views/trk_cam_typical.lib", fast = "build/grade_1200/trk_cam/views/trk_cam_fast.lib" }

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
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each synchronized by two flip-flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.run", "u_registers.bist_request"]
reason = "run and BIST request levels into the core through the two-flop synchronizer u_config.u_sync"

[[crossing]]
scheme = "qualified"
from = ["u_registers.iterations", "u_registers.huber", "u_registers.damping", "u_registers.pivot_floor", "u_registers.jac_shift", "u_registers.g_camera[*].g_word[*].word"]
reason = "configuration written only while run is low, copied by the core under the synchronized run level"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail"]
to = ["u_status_sync.fail_taken"]
reason = "BIST result level, taken once as the synchronized done rises, at least a ring_clk period after the core set it with done"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.stopped", "u_switch.keyframe_active", "u_switch.degenerate", "u_bist.active", "u_bist.done", "u_bist.fail", "u_record_store.rejected", "u_frame.frame_realigned", "u_bist.taken"]
reason = "status levels into the ring domain through the two-flop synchronizer u_status_sync.u_levels"

[[crossing]]
scheme = "qualified"
from = ["u_frame.frames_tracked", "u_frame.last_frame", "u_switch.active_tag", "u_frame.cost_status", "u_frame.count_total", "u_frame.update_max"]
reason = "status data that the core changes only while not stopped, captured under the synchronized stopped level"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail_bits"]
reason = "BIST result that stands still once done is set, captured under the synchronized done level"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in reaches only the scan inputs of the partitions, which scan_en holds unselected in this mode"

[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
