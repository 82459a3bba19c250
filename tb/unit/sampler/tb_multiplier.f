rtl/trk_csa_tree.sv
rtl/trk_booth_multiplier.sv
tb/unit/sampler/tb_multiplier.sv
