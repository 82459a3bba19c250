--timescale 1ns/1ps
rtl/trk_march_bist.sv
rtl/trk_sram_mux.sv
rtl/trk_sram_256x128.sv
rtl/trk_sram_2048x39.sv
tb/models/fakeram_256x128.v
tb/models/fakeram7_2048x39.v
tb/unit/infra/tb_march_bist.sv
