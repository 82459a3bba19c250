--timescale 1ns/1ps
-f tb/unit/arith/rtl.f
tb/unit/arith/tb_inverter.sv
