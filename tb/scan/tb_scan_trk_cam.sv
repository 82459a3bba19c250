module tb_scan_trk_cam;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 10.0;
  localparam real RING_PHASE = 3.0;

  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic [63:0] cam_data;
  logic [7:0] cam_frame;
  logic cam_last;
  logic cam_valid;
  logic cam_ready;
  logic dl_valid;
  logic [9:0] dl_addr;
  logic [127:0] dl_data;
  logic ul_valid;
  logic ul_last;
  logic [63:0] ul_data;
  logic [7:0] ring_in;
  logic [7:0] ring_out;

  // shift mode, both clocks at the shift period, resets inactive
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #RING_PHASE;
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  assign scan_en = 1'b1;
  assign core_rst_n = 1'b1;
  assign ring_rst_n = 1'b1;
  assign cam_data = '0;
  assign cam_frame = '0;
  assign cam_last = 1'b0;
  assign cam_valid = 1'b0;
  assign dl_valid = 1'b0;
  assign dl_addr = '0;
  assign dl_data = '0;
  assign ring_in = '0;

  trk_cam dut (.*);

  scan_shifter #(.CHAINS(4)) shifter (
    .core_clk (core_clk),
    .ring_clk (ring_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
