module trk_solver_float
  import trk_arith_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  float_operation_t   operation,
  input  logic signed [39:0] number,
  input  solver_float_t      x,
  input  solver_float_t      y,
  output logic               done,
  output solver_float_t      result
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    MULTIPLY,
    SHIFT,
    ALIGN,
    DIVIDE,
    COUNT,
    NORMALIZE
  } state_t;

  state_t state;
  state_t next_state;

  // one-hot copies of the state, and of the operation in its first step
  logic start_multiply;
  logic start_add;
  logic start_reciprocal;
  logic start_convert;
  logic starting;
  logic multiplying;
  logic shifting;
  logic aligning;
  logic dividing;
  logic counting;
  logic normalizing;

  // Operands are registered at the start, and the operation begins in the next cycle, so that the
  // caller's operand multiplexers and the first step of an operation take a cycle each.
  logic               operand_clk;
  float_operation_t   held_operation;
  logic signed [39:0] held_number;
  solver_float_t      held_x;
  solver_float_t      held_y;

  trk_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (state == IDLE && start),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    held_operation <= operation;
    held_number <= number;
    held_x <= x;
    held_y <= y;
  end

  // working registers, shared by the operations
  logic               sign;
  logic signed [9:0]  exponent;
  logic        [39:0] magnitude;
  logic        [23:0] factor;
  logic        [23:0] digits;
  logic        [5:0]  leading;
  logic        [4:0]  steps;
  logic        [4:0]  alignment;
  logic               beyond;

  // operation done in this cycle, and its result
  logic          finish;
  solver_float_t outcome;

  // Product of the mantissas, four bits of the second a step from the bottom. Those four bits are
  // also held twice beside the digits, each copy driving half of the factor's bits.
  logic [27:0]     partial;
  logic [1:0][3:0] multiplier;
  logic [47:0]     product;

  assign partial = magnitude[27:0] + (factor[11:0] * multiplier[0])
                   + ({factor[23:12], 12'd0} * multiplier[1]);
  assign product = {magnitude[23:0], digits};

  // sum with the larger magnitude first, the smaller aligned in a step of its own
  logic               x_larger;
  solver_float_t      larger;
  solver_float_t      smaller;
  logic signed [10:0] distance;
  logic        [23:0] aligned;
  logic        [24:0] total;

  assign x_larger = $signed(held_x.exponent) > $signed(held_y.exponent)
                    || (held_x.exponent == held_y.exponent && held_x.mantissa >= held_y.mantissa);
  assign larger = x_larger ? held_x : held_y;
  assign smaller = x_larger ? held_y : held_x;
  // both differences of the exponents are formed beside the comparison
  logic signed [10:0] x_over_y;
  logic signed [10:0] y_over_x;

  assign x_over_y = 11'($signed(held_x.exponent)) - 11'($signed(held_y.exponent));
  assign y_over_x = 11'($signed(held_y.exponent)) - 11'($signed(held_x.exponent));
  assign distance = x_larger ? x_over_y : y_over_x;
  assign aligned = beyond ? 24'd0 : factor >> alignment;

  always_comb begin
    if (magnitude[39] == magnitude[38]) begin
      total = 25'(magnitude[23:0]) + 25'(factor);
    end else begin
      total = 25'(magnitude[23:0]) - 25'(factor);
    end
  end

  // reciprocal by restoring division of 2^47, one quotient bit a step
  logic [25:0] difference;

  assign difference = magnitude[25:0] - 26'(factor);

  // leading zeros of the magnitude
  logic [5:0] zeros;

  always_comb begin
    zeros = 6'd40;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (magnitude[bit_index]) begin
        zeros = 6'(39 - bit_index);
      end
    end
  end

  // The count is held three times, for the exponent and for each half of the normalized
  // mantissa, each half shifted on its own.
  logic [39:0]     normalized;
  logic [1:0][5:0] shift_leading;
  logic [39:0]     high_shifted;
  logic [39:0]     low_shifted;

  assign high_shifted = magnitude << shift_leading[1];
  assign low_shifted = magnitude << shift_leading[0];
  assign normalized = {high_shifted[39:28], low_shifted[27:0]};

  always_comb begin
    finish = 1'b0;
    outcome = FLOAT_ZERO;
    if (starting) begin
      case (held_operation)
        FLOAT_MULTIPLY: begin
          finish = held_x.mantissa == '0 || held_y.mantissa == '0;
        end
        FLOAT_ADD: begin
          finish = held_x.mantissa == '0 || held_y.mantissa == '0;
          outcome = held_x.mantissa == '0 ? held_y : held_x;
        end
        FLOAT_CONVERT: begin
          finish = held_number == '0;
        end
        default: begin
        end
      endcase
    end else if (multiplying) begin
      if (steps == 5'd0) begin
        finish = 1'b1;
        outcome.sign = sign;
        if (product[47]) begin
          outcome.mantissa = product[47:24];
          outcome.exponent = exponent + 10'sd1;
        end else begin
          outcome.mantissa = product[46:23];
          outcome.exponent = exponent;
        end
      end
    end else if (aligning) begin
      // magnitude[39:38] holds the two signs and factor the aligned mantissa
      if (magnitude[39] == magnitude[38]) begin
        finish = 1'b1;
        outcome.sign = sign;
        if (total[24]) begin
          outcome.mantissa = total[24:1];
          outcome.exponent = exponent + 10'sd1;
        end else begin
          outcome.mantissa = total[23:0];
          outcome.exponent = exponent;
        end
      end else if (total == '0) begin
        finish = 1'b1;
      end
    end else if (dividing) begin
      if (steps == 5'd0) begin
        finish = 1'b1;
        outcome.sign = sign;
        if (digits[23]) begin
          outcome.mantissa = 24'h800000;
          outcome.exponent = exponent + 10'sd1;
        end else begin
          outcome.mantissa = {digits[22:0], !difference[25]};
          outcome.exponent = exponent;
        end
      end
    end else if (normalizing) begin
      finish = 1'b1;
      outcome.sign = sign;
      outcome.mantissa = normalized[39:16];
      outcome.exponent = exponent - 10'($signed({1'b0, leading}));
    end
  end

  // sequence
  always_comb begin
    next_state = state;
    if (!rst_n) begin
      next_state = IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            next_state = START;
          end
        end
        START: begin
          if (finish) begin
            next_state = IDLE;
          end else begin
            case (held_operation)
              FLOAT_MULTIPLY:   next_state = MULTIPLY;
              FLOAT_ADD:        next_state = SHIFT;
              FLOAT_RECIPROCAL: next_state = DIVIDE;
              default:          next_state = COUNT;
            endcase
          end
        end
        MULTIPLY, DIVIDE: begin
          if (steps == 5'd0) begin
            next_state = IDLE;
          end
        end
        SHIFT: begin
          next_state = ALIGN;
        end
        ALIGN: begin
          next_state = finish ? IDLE : COUNT;
        end
        COUNT: begin
          next_state = NORMALIZE;
        end
        default: begin
          next_state = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    state <= next_state;
  end

  // the one-hot copies select the wide multiplexers of the working registers
  always_ff @(posedge clk) begin
    start_multiply <= next_state == START && operation == FLOAT_MULTIPLY;
    start_add <= next_state == START && operation == FLOAT_ADD;
    start_reciprocal <= next_state == START && operation == FLOAT_RECIPROCAL;
    start_convert <= next_state == START && operation == FLOAT_CONVERT;
    starting <= next_state == START;
    multiplying <= next_state == MULTIPLY;
    shifting <= next_state == SHIFT;
    aligning <= next_state == ALIGN;
    dividing <= next_state == DIVIDE;
    counting <= next_state == COUNT;
    normalizing <= next_state == NORMALIZE;
  end

  // Each working register has a clock gate of its own, so that it needs no hold multiplexer, and
  // takes the one-hot sum of what the steps that write it give.
  logic        next_sign;
  logic [9:0]  next_exponent;
  logic [39:0] next_magnitude;
  logic [23:0] next_factor;
  logic [23:0] next_digits;
  logic [4:0]  next_steps;

  always_comb begin
    next_sign = 1'b0;
    next_exponent = '0;
    if (start_multiply) begin
      next_sign |= held_x.sign ^ held_y.sign;
      next_exponent |= held_x.exponent + held_y.exponent;
    end
    if (start_add) begin
      next_sign |= larger.sign;
      next_exponent |= larger.exponent;
    end
    if (start_reciprocal) begin
      next_sign |= held_x.sign;
      next_exponent |= -held_x.exponent - 10'sd1;
    end
    if (start_convert) begin
      next_sign |= held_number[39];
      next_exponent |= 10'sd39;
    end
  end

  // the quotient of 2^47 by a mantissa of at least 2^23 lies in (2^23, 2^24]
  always_comb begin
    next_magnitude = '0;
    if (start_add) begin
      next_magnitude |= {larger.sign, smaller.sign, 14'd0, larger.mantissa};
    end
    if (start_reciprocal) begin
      next_magnitude |= 40'h0000800000;
    end
    if (start_convert) begin
      next_magnitude |= held_number[39] ? 40'(-held_number) : 40'(held_number);
    end
    if (multiplying) begin
      next_magnitude |= 40'(partial[27:4]);
    end
    if (dividing) begin
      next_magnitude |= !difference[25] ? 40'({difference[24:0], 1'b0})
                                        : 40'({magnitude[24:0], 1'b0});
    end
    if (aligning) begin
      next_magnitude |= {total[23:0], 16'd0};
    end
  end

  always_comb begin
    next_factor = '0;
    if (start_multiply || start_reciprocal) begin
      next_factor |= held_x.mantissa;
    end
    if (start_add) begin
      next_factor |= smaller.mantissa;
    end
    if (shifting) begin
      next_factor |= aligned;
    end
  end

  always_comb begin
    next_digits = '0;
    next_steps = '0;
    if (start_multiply) begin
      next_digits |= held_y.mantissa;
      next_steps |= 5'd6;
    end
    if (start_reciprocal) begin
      next_steps |= 5'd24;
    end
    if (multiplying) begin
      next_digits |= {partial[3:0], digits[23:4]};
    end
    if (dividing) begin
      next_digits |= {digits[22:0], !difference[25]};
    end
    if (multiplying || dividing) begin
      next_steps |= steps - 5'd1;
    end
  end

  trk_gated_register #(
    .WIDTH (11)
  ) u_sign_exponent (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (starting),
    .d       ({next_sign, next_exponent}),
    .q       ({sign, exponent})
  );

  trk_gated_register #(
    .WIDTH (40)
  ) u_magnitude (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (starting || multiplying || dividing || aligning),
    .d       (next_magnitude),
    .q       (magnitude)
  );

  trk_gated_register #(
    .WIDTH (24)
  ) u_factor (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (start_multiply || start_add || start_reciprocal || shifting),
    .d       (next_factor),
    .q       (factor)
  );

  trk_gated_register #(
    .WIDTH (37)
  ) u_digits (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (start_multiply || start_reciprocal || multiplying || dividing),
    .d       ({next_digits, next_steps, {2{next_digits[3:0]}}}),
    .q       ({digits, steps, multiplier})
  );

  trk_gated_register #(
    .WIDTH (6)
  ) u_alignment (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (start_add),
    .d       ({distance[4:0], distance > 11'sd24}),
    .q       ({alignment, beyond})
  );

  trk_gated_register #(
    .WIDTH (18)
  ) u_leading (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (counting),
    .d       ({3{zeros}}),
    .q       ({leading, shift_leading})
  );

  // result register
  logic result_clk;

  trk_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= outcome;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

endmodule
