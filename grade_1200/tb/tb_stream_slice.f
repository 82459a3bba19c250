--timescale 1ns/1ps
grade_1200/rtl/trk_stream_slice.sv
grade_1200/tb/tb_stream_slice.sv
