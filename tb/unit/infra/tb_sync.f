--timescale 1ns/1ps
rtl/trk_sync.sv
tb/unit/infra/tb_sync.sv
