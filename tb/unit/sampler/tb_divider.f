rtl/trk_clock_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/trk_divider_step.sv
rtl/trk_divider.sv
tb/unit/sampler/tb_divider.sv
