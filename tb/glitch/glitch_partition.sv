`timescale 1ns/1ps
// An RTL partition under the routed top. Its registers change at the clock edge of its pin, while
// the routed partition drives its outputs only after its own clock tree and output paths, so every
// output is delayed by OUTPUT_DELAY_NS, the typical clock-to-output time of the partition's view.
module glitch_partition #(
  parameter real OUTPUT_DELAY_NS = 0.23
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
  logic [3:0]  scan_out_early;
  logic        cam_ready_early;
  logic        ul_valid_early;
  logic        ul_last_early;
  logic [63:0] ul_data_early;
  logic [7:0]  ring_out_early;

  always @(scan_out_early) scan_out <= #(OUTPUT_DELAY_NS) scan_out_early;
  always @(cam_ready_early) cam_ready <= #(OUTPUT_DELAY_NS) cam_ready_early;
  always @(ul_valid_early) ul_valid <= #(OUTPUT_DELAY_NS) ul_valid_early;
  always @(ul_last_early) ul_last <= #(OUTPUT_DELAY_NS) ul_last_early;
  always @(ul_data_early) ul_data <= #(OUTPUT_DELAY_NS) ul_data_early;
  always @(ring_out_early) ring_out <= #(OUTPUT_DELAY_NS) ring_out_early;

  trk_cam u_rtl (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out_early),
    .cam_data   (cam_data),
    .cam_frame  (cam_frame),
    .cam_last   (cam_last),
    .cam_valid  (cam_valid),
    .cam_ready  (cam_ready_early),
    .dl_valid   (dl_valid),
    .dl_addr    (dl_addr),
    .dl_data    (dl_data),
    .ul_valid   (ul_valid_early),
    .ul_last    (ul_last_early),
    .ul_data    (ul_data_early),
    .ring_in    (ring_in),
    .ring_out   (ring_out_early)
  );
endmodule
