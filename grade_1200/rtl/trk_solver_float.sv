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
    MULTIPLY,
    ALIGN,
    DIVIDE,
    COUNT,
    NORMALIZE
  } state_t;

  state_t state;

  // working registers, shared by the operations
  logic               work_clk;
  logic               work_enable;
  logic               sign;
  logic signed [9:0]  exponent;
  logic        [39:0] magnitude;
  logic        [23:0] factor;
  logic        [23:0] digits;
  logic        [5:0]  leading;
  logic        [4:0]  steps;

  // operation done in this cycle, and its result
  logic          finish;
  solver_float_t outcome;

  // product of the mantissas, four bits of the second a step from the bottom
  logic [27:0] partial;
  logic [47:0] product;

  assign partial = magnitude[27:0] + factor * digits[3:0];
  assign product = {magnitude[23:0], digits};

  // sum with the larger magnitude first
  logic               x_larger;
  solver_float_t      larger;
  solver_float_t      smaller;
  logic signed [10:0] distance;
  logic        [23:0] aligned;
  logic        [24:0] total;

  assign x_larger = $signed(x.exponent) > $signed(y.exponent)
                    || (x.exponent == y.exponent && x.mantissa >= y.mantissa);
  assign larger = x_larger ? x : y;
  assign smaller = x_larger ? y : x;
  assign distance = 11'($signed(larger.exponent)) - 11'($signed(smaller.exponent));
  assign aligned = distance > 11'sd24 ? 24'd0 : smaller.mantissa >> distance[4:0];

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

  logic [39:0] normalized;

  assign normalized = magnitude << leading;

  always_comb begin
    finish = 1'b0;
    outcome = FLOAT_ZERO;
    case (state)
      IDLE: begin
        if (start) begin
          case (operation)
            FLOAT_MULTIPLY: begin
              finish = x.mantissa == '0 || y.mantissa == '0;
            end
            FLOAT_ADD: begin
              finish = x.mantissa == '0 || y.mantissa == '0;
              outcome = x.mantissa == '0 ? y : x;
            end
            FLOAT_CONVERT: begin
              finish = number == '0;
            end
            default: begin
            end
          endcase
        end
      end
      MULTIPLY: begin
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
      end
      ALIGN: begin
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
      end
      DIVIDE: begin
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
      end
      NORMALIZE: begin
        finish = 1'b1;
        outcome.sign = sign;
        outcome.mantissa = normalized[39:16];
        outcome.exponent = exponent - 10'($signed({1'b0, leading}));
      end
      default: begin
      end
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start && !finish) begin
            case (operation)
              FLOAT_MULTIPLY:   state <= MULTIPLY;
              FLOAT_ADD:        state <= ALIGN;
              FLOAT_RECIPROCAL: state <= DIVIDE;
              default:          state <= COUNT;
            endcase
          end
        end
        MULTIPLY, DIVIDE: begin
          if (steps == 5'd0) begin
            state <= IDLE;
          end
        end
        ALIGN: begin
          state <= finish ? IDLE : COUNT;
        end
        COUNT: begin
          state <= NORMALIZE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign work_enable = (state == IDLE && start) || state == MULTIPLY || state == DIVIDE
                       || state == ALIGN || state == COUNT;

  trk_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    case (state)
      IDLE: begin
        case (operation)
          FLOAT_MULTIPLY: begin
            sign <= x.sign ^ y.sign;
            exponent <= x.exponent + y.exponent;
            magnitude <= '0;
            factor <= x.mantissa;
            digits <= y.mantissa;
            steps <= 5'd6;
          end
          FLOAT_ADD: begin
            sign <= larger.sign;
            exponent <= larger.exponent;
            magnitude <= {larger.sign, smaller.sign, 14'd0, larger.mantissa};
            factor <= aligned;
          end
          FLOAT_RECIPROCAL: begin
            // the quotient of 2^47 by a mantissa of at least 2^23 lies in (2^23, 2^24]
            sign <= x.sign;
            exponent <= -x.exponent - 10'sd1;
            magnitude <= 40'h0000800000;
            factor <= x.mantissa;
            digits <= '0;
            steps <= 5'd24;
          end
          default: begin
            sign <= number[39];
            exponent <= 10'sd39;
            magnitude <= number[39] ? 40'(-number) : 40'(number);
          end
        endcase
      end
      MULTIPLY: begin
        magnitude <= 40'(partial[27:4]);
        digits <= {partial[3:0], digits[23:4]};
        steps <= steps - 5'd1;
      end
      DIVIDE: begin
        if (!difference[25]) begin
          magnitude <= 40'({difference[24:0], 1'b0});
        end else begin
          magnitude <= 40'({magnitude[24:0], 1'b0});
        end
        digits <= {digits[22:0], !difference[25]};
        steps <= steps - 5'd1;
      end
      ALIGN: begin
        magnitude <= {total[23:0], 16'd0};
      end
      COUNT: begin
        leading <= zeros;
      end
      default: begin
      end
    endcase
  end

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
