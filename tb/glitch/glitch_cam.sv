`timescale 1ns/1ps
// The routed partition in place of one RTL partition. The RTL around it changes its outputs at the
// clock edge itself, while the partition's registers see that edge only after their clock tree, so
// every input is delayed by INPUT_DELAY_NS (more than the tree's latest arrival), as from a register
// of the top.
module glitch_cam #(
  parameter real INPUT_DELAY_NS = 0.12
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [63:0]  cam_data,
  input  logic [7:0]   cam_frame,
  input  logic         cam_last,
  input  logic         cam_valid,
  output logic         cam_ready,
  input  logic         dl_valid,
  input  logic [9:0]   dl_addr,
  input  logic [127:0] dl_data,
  output logic         ul_valid,
  output logic         ul_last,
  output logic [63:0]  ul_data,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out
);
  logic         core_rst_late_n;
  logic         ring_rst_late_n;
  logic         scan_en_late;
  logic [3:0]   scan_in_late;
  logic [63:0]  cam_data_late;
  logic [7:0]   cam_frame_late;
  logic         cam_last_late;
  logic         cam_valid_late;
  logic         dl_valid_late;
  logic [9:0]   dl_addr_late;
  logic [127:0] dl_data_late;
  logic [7:0]   ring_in_late;

  always @(core_rst_n) core_rst_late_n <= #(INPUT_DELAY_NS) core_rst_n;
  always @(ring_rst_n) ring_rst_late_n <= #(INPUT_DELAY_NS) ring_rst_n;
  always @(scan_en) scan_en_late <= #(INPUT_DELAY_NS) scan_en;
  always @(scan_in) scan_in_late <= #(INPUT_DELAY_NS) scan_in;
  always @(cam_data) cam_data_late <= #(INPUT_DELAY_NS) cam_data;
  always @(cam_frame) cam_frame_late <= #(INPUT_DELAY_NS) cam_frame;
  always @(cam_last) cam_last_late <= #(INPUT_DELAY_NS) cam_last;
  always @(cam_valid) cam_valid_late <= #(INPUT_DELAY_NS) cam_valid;
  always @(dl_valid) dl_valid_late <= #(INPUT_DELAY_NS) dl_valid;
  always @(dl_addr) dl_addr_late <= #(INPUT_DELAY_NS) dl_addr;
  always @(dl_data) dl_data_late <= #(INPUT_DELAY_NS) dl_data;
  always @(ring_in) ring_in_late <= #(INPUT_DELAY_NS) ring_in;

  trk_cam u_routed (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_late_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_late_n),
    .scan_en    (scan_en_late),
    .scan_in    (scan_in_late),
    .scan_out   (scan_out),
    .cam_data   (cam_data_late),
    .cam_frame  (cam_frame_late),
    .cam_last   (cam_last_late),
    .cam_valid  (cam_valid_late),
    .cam_ready  (cam_ready),
    .dl_valid   (dl_valid_late),
    .dl_addr    (dl_addr_late),
    .dl_data    (dl_data_late),
    .ul_valid   (ul_valid),
    .ul_last    (ul_last),
    .ul_data    (ul_data),
    .ring_in    (ring_in_late),
    .ring_out   (ring_out)
  );
endmodule
