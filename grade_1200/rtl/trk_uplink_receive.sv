module trk_uplink_receive (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            ul_valid,
  input  logic            ul_last,
  input  logic [63:0]     ul_data,
  output logic            frame_held,
  output logic [7:0]      frame_number,
  output logic            gradient_done,
  output logic [5:0][41:0] gradient,
  output logic [47:0]     cost,
  output logic [9:0]      count,
  output logic            bist_result,
  output logic [7:0]      bist_fail
);

  localparam logic [3:0] KIND_FRAME = 4'h1;
  localparam logic [3:0] KIND_GRADIENT = 4'h2;
  localparam logic [3:0] KIND_TOTAL = 4'h3;
  localparam logic [3:0] KIND_BIST = 4'h4;

  // registered at the top side of the channel
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ul_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= ul_last;
    beat <= ul_data;
  end

  // decode
  logic [3:0] kind;
  logic [1:0] unused_bits;
  logic       gradient_beat;
  logic       total_beat;

  assign kind = beat[63:60];
  assign unused_bits = beat[59:58];
  assign gradient_beat = beat_valid && kind == KIND_GRADIENT;
  assign total_beat = beat_valid && kind == KIND_TOTAL;
  assign frame_held = beat_valid && beat_last && kind == KIND_FRAME;
  assign frame_number = beat[7:0];
  assign gradient_done = total_beat && beat_last;
  assign bist_result = beat_valid && beat_last && kind == KIND_BIST;
  assign bist_fail = beat[7:0];

  // beats 0 to 5 shift in from the top, so beat 0 ends in g0
  logic gradient_clk;
  logic total_clk;

  trk_clock_gate u_gradient_gate (
    .clk         (clk),
    .enable      (gradient_beat),
    .test_enable (scan_en),
    .gated_clk   (gradient_clk)
  );

  trk_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_beat),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient <= {beat[41:0], gradient[5:1]};
  end

  always_ff @(posedge total_clk) begin
    cost <= beat[47:0];
    count <= beat[57:48];
  end

endmodule
