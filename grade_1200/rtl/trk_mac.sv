module trk_mac
  import trk_arith_pkg::*;
#(
  parameter int                   B_WIDTH   = 18,
  parameter logic [EXT_COUNT-1:0] EXTERNALS = '0
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               issuing,
  input  logic signed [17:0]                 operand_a,
  input  logic signed [B_WIDTH-1:0]          operand_b,
  input  base_t                              base,
  input  external_t                          external,
  input  logic                               negate,
  input  logic                               quadruple,
  input  shift_t                             shift,
  input  logic signed [EXT_COUNT-1:0][39:0]  externals,
  input  logic signed [39:0]                 addend,
  output logic signed [39:0]                 sum,
  output logic signed [39:0]                 accumulator,
  output logic                               result_valid,
  output logic signed [17:0]                 result
);

  localparam int PRODUCT_WIDTH = 18 + B_WIDTH;

  typedef struct packed {
    base_t     base;
    external_t external;
    logic      negate;
    logic      quadruple;
    shift_t    shift;
  } control_t;

  logic multiplying;
  logic accumulating;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiplying <= 1'b0;
      accumulating <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      multiplying <= issuing;
      accumulating <= multiplying;
      result_valid <= accumulating;
    end
  end

  // operands and controls
  logic                      operand_clk;
  logic signed [17:0]        held_a;
  logic signed [B_WIDTH-1:0] held_b;
  control_t                  issued;

  trk_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issuing),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    held_a <= operand_a;
    held_b <= operand_b;
    issued <= '{base: base, external: external, negate: negate, quadruple: quadruple,
                shift: shift};
  end

  // product
  logic                            product_clk;
  logic signed [PRODUCT_WIDTH-1:0] product;
  control_t                        multiplied;

  trk_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiplying),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= held_a * held_b;
    multiplied <= issued;
  end

  // accumulation
  logic signed [39:0] term;
  logic signed [39:0] first;
  logic               accumulator_clk;
  shift_t             accumulated_shift;

  always_comb begin
    term = multiplied.quadruple ? 40'(product) <<< 2 : 40'(product);
    first = '0;
    if (multiplied.base == BASE_ACCUMULATOR) begin
      first = accumulator;
    end else if (multiplied.base == BASE_EXTERNAL) begin
      for (int e = 1; e < EXT_COUNT; e++) begin
        if (EXTERNALS[e] && multiplied.external == external_t'(e)) begin
          first |= externals[e];
        end
      end
    end else if (multiplied.base == BASE_ADDEND) begin
      first = addend;
    end
  end

  assign sum = multiplied.negate ? first - term : first + term;

  trk_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulating),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= sum;
    accumulated_shift <= multiplied.shift;
  end

  assign result = shift_saturate(accumulator, accumulated_shift);

endmodule
