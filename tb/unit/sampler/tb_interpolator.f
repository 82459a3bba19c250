rtl/trk_csa_tree.sv
rtl/trk_interpolator.sv
tb/unit/sampler/tb_interpolator.sv
