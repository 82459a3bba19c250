rtl/trk_arith_pkg.sv
rtl/trk_clock_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/trk_gated_register.sv
rtl/trk_mac.sv
rtl/trk_mac_array.sv
rtl/trk_matrix_store.sv
rtl/trk_solver_float.sv
rtl/trk_inverter.sv
rtl/trk_jacobian.sv
rtl/trk_config_precompute.sv
rtl/trk_update.sv
rtl/trk_warp_derive.sv
rtl/trk_arith.sv
