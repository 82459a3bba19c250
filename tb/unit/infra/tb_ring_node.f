--timescale 1ns/1ps
rtl/trk_reset_sync.sv
rtl/trk_clock_gate.sv
rtl/trk_ring_node.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/unit/infra/tb_ring_node.sv
