rtl/trk_clock_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/trk_csa_tree.sv
rtl/trk_booth_multiplier.sv
rtl/trk_warp.sv
tb/unit/sampler/tb_warp.sv
