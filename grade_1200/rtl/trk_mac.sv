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

  typedef struct packed {
    base_t     base;
    external_t external;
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

  // Operands and controls. Operand b is held as its radix-4 digits, each recoded into one, two
  // and negative, so that the recoding and the sign of the product come before the register. Both
  // operands are held twice to halve the fan-out of each register into the partial products, and
  // the quadrupling four times, once for each half of each row of the product.
  localparam int DIGITS = (B_WIDTH + 1) / 2;

  logic                   operand_clk;
  logic [1:0][17:0]       held_a;
  logic [2*DIGITS:0]      b_bits;
  logic [DIGITS-1:0]      one;
  logic [DIGITS-1:0]      two;
  logic [DIGITS-1:0]      negative;
  logic [1:0][DIGITS-1:0] held_one;
  logic [1:0][DIGITS-1:0] held_two;
  logic [1:0][DIGITS-1:0] held_negative;
  logic [3:0]             held_quadruple;
  control_t               issued;

  assign b_bits = {(2 * DIGITS)'(operand_b), 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] code;

    assign code = b_bits[2*digit+2:2*digit];
    assign one[digit] = code[1] ^ code[0];
    assign two[digit] = code == 3'b100 || code == 3'b011;
    assign negative[digit] = (code[2] && !(code[1] && code[0])) ^ negate;
  end

  trk_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issuing),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    held_a <= {2{operand_a}};
    held_one <= {2{one}};
    held_two <= {2{two}};
    held_negative <= {2{negative}};
    issued <= '{base: base, external: external, shift: shift};
    held_quadruple <= {4{quadruple}};
  end

  // Product in carry-save form, the two rows adding to the product modulo 2^40, negated and
  // quadrupled as issued. The carry-propagate add is left to the accumulator stage.
  logic        product_clk;
  logic [39:0] tree_sum;
  logic [39:0] tree_carry;
  logic [39:0] quadrupled_sum;
  logic [39:0] quadrupled_carry;
  logic [39:0] product_sum;
  logic [39:0] product_carry;

  trk_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiplying),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  trk_mac_multiplier #(
    .A_WIDTH   (18),
    .DIGITS    (DIGITS),
    .OUT_WIDTH (40)
  ) u_multiplier (
    .a        (held_a),
    .one      (held_one),
    .two      (held_two),
    .negative (held_negative),
    .sum      (tree_sum),
    .carry    (tree_carry)
  );

  assign quadrupled_sum = tree_sum << 2;
  assign quadrupled_carry = tree_carry << 2;

  // The first addend and the shift are decoded beside the product, one-hot, and each select of
  // the first addend is held four times, once for each quarter of the word, to spread its fan-out.
  logic [3:0] from_accumulator;
  logic [3:0] from_addend;
  logic [6:0] shift_select;
  logic [6:0] multiplied_shift;

  always_comb begin
    shift_select = '0;
    shift_select[issued.shift > SHIFT_18 ? 6 : int'(issued.shift)] = 1'b1;
  end

  always_ff @(posedge product_clk) begin
    for (int part = 0; part < 2; part++) begin
      product_sum[20*part +: 20] <= held_quadruple[part] ? quadrupled_sum[20*part +: 20]
                                                         : tree_sum[20*part +: 20];
      product_carry[20*part +: 20] <= held_quadruple[2 + part] ? quadrupled_carry[20*part +: 20]
                                                               : tree_carry[20*part +: 20];
    end
    from_accumulator <= {4{issued.base == BASE_ACCUMULATOR}};
    from_addend <= {4{issued.base == BASE_ADDEND}};
    multiplied_shift <= shift_select;
  end

  // accumulation, three rows to two and one carry-propagate add
  logic signed [EXT_COUNT-1:0][39:0] external_terms;
  logic signed [39:0]                first;
  logic        [39:0]                partial_sum;
  logic        [39:0]                partial_carry;
  logic                              accumulator_clk;

  for (genvar e = 0; e < EXT_COUNT; e++) begin : g_external
    if (e > 0 && EXTERNALS[e]) begin : g_taken
      logic from_external;

      always_ff @(posedge product_clk) begin
        from_external <= issued.base == BASE_EXTERNAL && issued.external == external_t'(e);
      end

      assign external_terms[e] = from_external ? externals[e] : '0;
    end else begin : g_unused
      assign external_terms[e] = '0;
    end
  end

  always_comb begin
    first = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (from_accumulator[quarter]) begin
        first[10*quarter +: 10] |= accumulator[10*quarter +: 10];
      end
      if (from_addend[quarter]) begin
        first[10*quarter +: 10] |= addend[10*quarter +: 10];
      end
    end
    for (int e = 1; e < EXT_COUNT; e++) begin
      first |= external_terms[e];
    end
  end

  assign partial_sum = first ^ product_sum ^ product_carry;
  assign partial_carry = ((first & product_sum) | (first & product_carry)
                          | (product_sum & product_carry)) << 1;

  trk_prefix_adder #(
    .WIDTH (40)
  ) u_adder (
    .a   (partial_sum),
    .b   (partial_carry),
    .sum (sum)
  );

  trk_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulating),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // The bits that decide an overflow, the sign and the shift are held again beside the sum, once
  // for each half of the result, so that each half finds the overflow on its own and the
  // saturation does not load the accumulator that feeds back into the sum.
  localparam int SHIFT_POSITION [7] = '{11, 12, 13, 14, 16, 18, 20};

  logic [1:0][38:28] overflow_bits;
  logic [1:0]        result_sign;
  logic [1:0][6:0]   result_shift;

  always_ff @(posedge accumulator_clk) begin
    accumulator <= sum;
    overflow_bits <= {2{sum[38:28]}};
    result_sign <= {2{sum[39]}};
    result_shift <= {2{multiplied_shift}};
  end

  // right shift of the sum and saturation to 18 bits, the overflow found beside the shift
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [38:28] same_sign;
    logic [6:0]   fits_at;
    logic         fits;
    logic [8:0]   field;

    assign same_sign = overflow_bits[half] ~^ {11{result_sign[half]}};

    for (genvar k = 0; k < 7; k++) begin : g_fits
      assign fits_at[k] = &same_sign[38:SHIFT_POSITION[k] + 17];
    end

    always_comb begin
      field = '0;
      for (int k = 0; k < 7; k++) begin
        if (result_shift[half][k]) begin
          field |= accumulator[SHIFT_POSITION[k] + 9 * half +: 9];
        end
      end
    end

    assign fits = |(result_shift[half] & fits_at);

    assign result[9*half +: 9] = fits ? field
                               : 9'({result_sign[half] ? -18'sd131072 : 18'sd131071} >> (9 * half));
  end

endmodule
