--timescale 1ns/1ps
rtl/trk_reset_sync.sv
tb/unit/infra/tb_reset_sync.sv
