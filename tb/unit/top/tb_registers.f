--timescale 1ns/1ps
rtl/trk_clock_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/trk_sync.sv
rtl/trk_reset_sync.sv
rtl/trk_ring_node.sv
rtl/trk_top_registers.sv
rtl/trk_status_sync.sv
rtl/trk_config_copy.sv
tb/unit/top/tb_registers.sv
