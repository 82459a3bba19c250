--timescale 1ns/1ps
rtl/trk_clock_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/trk_sram_mux.sv
rtl/trk_sram_2048x39.sv
tb/models/fakeram7_2048x39.v
rtl/trk_record_port.sv
rtl/trk_record_store.sv
tb/unit/top/tb_record_store.sv
