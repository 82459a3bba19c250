-f tb/unit/sampler/rtl.f
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/trk_sram_256x128.sv
tb/models/fakeram_256x128.v
tb/unit/sampler/tb_sampler.sv
