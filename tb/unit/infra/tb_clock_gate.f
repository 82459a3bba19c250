--timescale 1ns/1ps
rtl/trk_clock_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/unit/infra/tb_clock_gate.sv
