--timescale 1ns/1ps
-f tb/unit/sampler/rtl.f
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/trk_sync.sv
rtl/trk_ring_node.sv
rtl/trk_march_bist.sv
rtl/trk_sram_mux.sv
rtl/trk_sram_256x128.sv
tb/models/fakeram_256x128.v
rtl/trk_cam_stream_input.sv
rtl/trk_cam_stream_writer.sv
rtl/trk_cam_frame_control.sv
rtl/trk_cam_downlink.sv
rtl/trk_cam_bank_mux.sv
rtl/trk_cam_uplink.sv
rtl/trk_cam_counters.sv
rtl/trk_cam_registers.sv
rtl/trk_cam.sv
tb/unit/cam/tb_trk_cam.sv
