module trk_project #(
  parameter bit HOLD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [95:0] intrinsics,
  input  logic        valid_in,
  input  logic        level_in,
  input  logic        visible_in,
  input  logic        negative_x,
  input  logic        negative_y,
  input  logic [17:0] quotient_x,
  input  logic [17:0] quotient_y,
  input  logic [91:0] payload_in,
  output logic        valid_out,
  output logic        level_out,
  output logic        visible_out,
  output logic [17:0] column_fine,
  output logic [17:0] line_fine,
  output logic [91:0] payload_out
);

  logic [15:0] focal_x;
  logic [15:0] focal_y;
  logic [15:0] center_x;
  logic [15:0] center_y;

  assign focal_x  = intrinsics[15:0];
  assign focal_y  = intrinsics[31:16];
  assign center_x = intrinsics[47:32];
  assign center_y = intrinsics[63:48];

  // stage clock
  logic stage_clk;

  if (HOLD) begin : hold
    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );
  end else begin : free
    assign stage_clk = clk;
  end

  logic [2:1]  valid;
  logic [2:1]  level;
  logic [2:1]  visible;
  logic [91:0] payload [1:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[1], valid_in};
    end
  end

  always_ff @(posedge stage_clk) begin
    level      <= {level[1], level_in};
    visible    <= {visible[1], visible_in};
    payload[1] <= payload_in;
    payload[2] <= payload[1];
  end

  // stage 1: f * q + (c << 16) with the sign taken into the multiplier
  // q is the recoded operand, so the static focal length does not drive the wide digit selects
  logic [0:0][15:0] center_x_term;
  logic [0:0][15:0] center_y_term;
  logic [35:0]      column_offset;
  logic [35:0]      line_offset;
  logic [35:0]      column_sum;
  logic [35:0]      column_carry;
  logic [35:0]      line_sum;
  logic [35:0]      line_carry;

  assign center_x_term[0] = center_x;
  assign center_y_term[0] = center_y;

  trk_booth_multiplier #(
    .A_WIDTH       (16),
    .A_SIGNED      (1'b0),
    .B_WIDTH       (18),
    .B_SIGNED      (1'b0),
    .OUT_WIDTH     (36),
    .ADDENDS       (1),
    .ADDEND_WIDTH  (16),
    .ADDEND_SIGNED (1'b0),
    .ADDEND_SHIFT  (16)
  ) u_column (
    .clk    (stage_clk),
    .a      (focal_x),
    .b      (quotient_x),
    .negate (negative_x),
    .addend (center_x_term),
    .sum    (column_sum),
    .carry  (column_carry),
    .offset (column_offset)
  );

  trk_booth_multiplier #(
    .A_WIDTH       (16),
    .A_SIGNED      (1'b0),
    .B_WIDTH       (18),
    .B_SIGNED      (1'b0),
    .OUT_WIDTH     (36),
    .ADDENDS       (1),
    .ADDEND_WIDTH  (16),
    .ADDEND_SIGNED (1'b0),
    .ADDEND_SHIFT  (16)
  ) u_line (
    .clk    (stage_clk),
    .a      (focal_y),
    .b      (quotient_y),
    .negate (negative_y),
    .addend (center_y_term),
    .sum    (line_sum),
    .carry  (line_carry),
    .offset (line_offset)
  );

  // stage 2: uf and vf in sixteenths of a pixel of the record's level
  logic [35:0] column_total;
  logic [35:0] line_total;
  logic [17:0] column;
  logic [17:0] line;

  assign column_total = column_sum + column_carry - column_offset;
  assign line_total   = line_sum + line_carry - line_offset;

  always_ff @(posedge stage_clk) begin
    column <= level[1] ? {column_total[35], column_total[35:19]} : column_total[35:18];
    line   <= level[1] ? {line_total[35], line_total[35:19]} : line_total[35:18];
  end

  assign valid_out   = valid[2];
  assign level_out   = level[2];
  assign visible_out = visible[2];
  assign column_fine = column;
  assign line_fine   = line;
  assign payload_out = payload[2];

endmodule
