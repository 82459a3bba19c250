[[mode]]
name = "func"
sdc = ["constraints/seoul_trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seoul_trk_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "trk_cam"
lef = "build/trk_cam/views/trk_cam.lef"
gds = "build/trk_cam/6_final.gds"
lib = { slow = "build/trk_cam/views/trk_cam_slow.lib", typical = "build/trk_cam/views/trk_cam_typical.lib", fast = "build/trk_cam/views/trk_cam_fast.lib" }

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
