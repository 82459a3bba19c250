--timescale 1ns/1ps
rtl/trk_clock_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/trk_frame_control.sv
rtl/trk_pose_port.sv
rtl/trk_downlink.sv
rtl/trk_uplink_receive.sv
tb/unit/top/tb_frame_control.sv
