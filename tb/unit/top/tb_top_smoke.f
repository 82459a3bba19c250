--timescale 1ns/1ps
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/models/fakeram7_2048x39.v
tb/models/fakeram_256x128.v
tb/unit/top/tb_top_smoke.sv
