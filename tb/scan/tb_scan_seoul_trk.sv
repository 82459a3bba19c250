module tb_scan_seoul_trk;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 10.0;
  localparam real RING_PHASE = 3.0;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [63:0] cam0_data;
  logic [7:0] cam0_frame;
  logic cam0_last;
  logic cam0_valid;
  logic cam0_ready;
  logic [63:0] cam1_data;
  logic [7:0] cam1_frame;
  logic cam1_last;
  logic cam1_valid;
  logic cam1_ready;
  logic [63:0] cam2_data;
  logic [7:0] cam2_frame;
  logic cam2_last;
  logic cam2_valid;
  logic cam2_ready;
  logic [63:0] cam3_data;
  logic [7:0] cam3_frame;
  logic cam3_last;
  logic cam3_valid;
  logic cam3_ready;
  logic [77:0] rec_data;
  logic [1:0] rec_cam;
  logic rec_head;
  logic rec_last;
  logic rec_valid;
  logic rec_ready;
  logic [191:0] pose_data;
  logic [7:0] pose_tag;
  logic pose_valid;
  logic pose_ready;
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic scan_en;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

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
  assign {cam0_data, cam1_data, cam2_data, cam3_data} = '0;
  assign {cam0_frame, cam1_frame, cam2_frame, cam3_frame} = '0;
  assign {cam0_last, cam1_last, cam2_last, cam3_last} = '0;
  assign {cam0_valid, cam1_valid, cam2_valid, cam3_valid} = '0;
  assign rec_data = '0;
  assign rec_cam = '0;
  assign {rec_head, rec_last, rec_valid} = '0;
  assign pose_ready = 1'b0;
  assign ring_in = '0;

  seoul_trk dut (.*);

  scan_shifter #(.CHAINS(19)) shifter (
    .core_clk (core_clk),
    .ring_clk (ring_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
