rtl/trk_csa_tree.sv
rtl/trk_booth_multiplier.sv
rtl/trk_project.sv
rtl/trk_tile_address.sv
tb/unit/sampler/tb_tile_address.sv
