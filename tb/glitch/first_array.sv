module first_array (
  input  logic        clk,
  input  logic [17:0] a,
  input  logic [17:0] b,
  input  logic        negate,
  input  logic [34:0] addend,
  output logic [40:0] sum,
  output logic [40:0] carry
);
  logic [0:0][34:0] addends;
  logic [40:0]      offset;

  assign addends[0] = addend;

  trk_booth_multiplier #(
    .A_WIDTH      (18),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (18),
    .B_SIGNED     (1'b1),
    .OUT_WIDTH    (41),
    .ADDENDS      (1),
    .ADDEND_WIDTH (35),
    .ADDEND_SHIFT (6)
  ) u_first (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .negate (negate),
    .addend (addends),
    .sum    (sum),
    .carry  (carry),
    .offset (offset)
  );
endmodule
