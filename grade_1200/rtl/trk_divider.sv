module trk_divider #(
  parameter bit HOLD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        valid_in,
  input  logic        level_in,
  input  logic [40:0] point_x,
  input  logic [40:0] point_y,
  input  logic [40:0] point_z,
  input  logic [91:0] payload_in,
  output logic        valid_out,
  output logic        level_out,
  output logic        visible,
  output logic        negative_x,
  output logic        negative_y,
  output logic [17:0] quotient_x,
  output logic [17:0] quotient_y,
  output logic [91:0] payload_out
);

  // two quotient bits a stage
  localparam int STEPS  = 9;
  localparam int STAGES = STEPS + 1;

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

  // valid, level and payload along the stages
  logic [STAGES:1] valid;
  logic [STAGES:1] level;
  logic [91:0]     payload [1:STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-1:1], valid_in};
    end
  end

  always_ff @(posedge stage_clk) begin
    level <= {level[STAGES-1:1], level_in};
    payload[1] <= payload_in;
    for (int stage = 2; stage <= STAGES; stage++) begin
      payload[stage] <= payload[stage-1];
    end
  end

  // setup: depth and angle test, magnitudes and divisor multiples
  // |X| < 2Z is tested as 2Z - X - 1 >= 0 and 2Z + X - 1 >= 0, so only sign bits are needed
  logic [41:0] twice_z;
  logic [41:0] right_x;
  logic [41:0] left_x;
  logic [41:0] right_y;
  logic [41:0] left_y;
  logic        depth_ok;
  logic        within_view;

  assign twice_z     = {point_z, 1'b0};
  assign right_x     = twice_z + ~{point_x[40], point_x};
  assign left_x      = twice_z + {point_x[40], point_x} - 42'd1;
  assign right_y     = twice_z + ~{point_y[40], point_y};
  assign left_y      = twice_z + {point_y[40], point_y} - 42'd1;
  assign depth_ok    = !point_z[40] && point_z[39:30] != '0;
  assign within_view = !right_x[41] && !left_x[41] && !right_y[41] && !left_y[41];

  logic        setup_visible;
  logic        setup_negative_x;
  logic        setup_negative_y;
  logic [26:0] setup_dividend_x;
  logic [26:0] setup_dividend_y;
  logic [25:0] setup_divisor;
  logic [27:0] setup_divisor_triple;

  always_ff @(posedge stage_clk) begin
    setup_visible        <= depth_ok && within_view;
    setup_negative_x     <= point_x[40];
    setup_negative_y     <= point_y[40];
    setup_dividend_x     <= point_x[40] ? ~point_x[40:14] + 27'(point_x[13:0] == '0) : point_x[40:14];
    setup_dividend_y     <= point_y[40] ? ~point_y[40:14] + 27'(point_y[13:0] == '0) : point_y[40:14];
    setup_divisor        <= point_z[39:14];
    setup_divisor_triple <= {1'b0, point_z[39:14], 1'b0} + {2'b00, point_z[39:14]};
  end

  // radix-4 restoring steps, the dividend's two low bits enter at the first
  for (genvar step = 0; step < STEPS; step++) begin : steps
    logic [25:0]         remainder_x_in;
    logic [25:0]         remainder_y_in;
    logic [1:0]          entering_x;
    logic [1:0]          entering_y;
    logic [25:0]         divisor_in;
    logic [27:0]         divisor_triple_in;
    logic                visible_in;
    logic                negative_x_in;
    logic                negative_y_in;
    logic [1:0]          digit_x;
    logic [1:0]          digit_y;
    logic [25:0]         remainder_x_next;
    logic [25:0]         remainder_y_next;
    logic [25:0]         step_remainder_x;
    logic [25:0]         step_remainder_y;
    logic [2*step+1:0]   digits_x;
    logic [2*step+1:0]   digits_y;
    logic [25:0]         step_divisor;
    logic [27:0]         step_divisor_triple;
    logic                step_visible;
    logic                step_negative_x;
    logic                step_negative_y;

    if (step == 0) begin : first
      assign remainder_x_in    = {1'b0, setup_dividend_x[26:2]};
      assign remainder_y_in    = {1'b0, setup_dividend_y[26:2]};
      assign entering_x        = setup_dividend_x[1:0];
      assign entering_y        = setup_dividend_y[1:0];
      assign divisor_in        = setup_divisor;
      assign divisor_triple_in = setup_divisor_triple;
      assign visible_in        = setup_visible;
      assign negative_x_in     = setup_negative_x;
      assign negative_y_in     = setup_negative_y;
    end else begin : later
      assign remainder_x_in    = steps[step-1].step_remainder_x;
      assign remainder_y_in    = steps[step-1].step_remainder_y;
      assign entering_x        = 2'b00;
      assign entering_y        = 2'b00;
      assign divisor_in        = steps[step-1].step_divisor;
      assign divisor_triple_in = steps[step-1].step_divisor_triple;
      assign visible_in        = steps[step-1].step_visible;
      assign negative_x_in     = steps[step-1].step_negative_x;
      assign negative_y_in     = steps[step-1].step_negative_y;
    end

    trk_divider_step u_step_x (
      .remainder      (remainder_x_in),
      .entering       (entering_x),
      .divisor        (divisor_in),
      .divisor_triple (divisor_triple_in),
      .digit          (digit_x),
      .remainder_next (remainder_x_next)
    );

    trk_divider_step u_step_y (
      .remainder      (remainder_y_in),
      .entering       (entering_y),
      .divisor        (divisor_in),
      .divisor_triple (divisor_triple_in),
      .digit          (digit_y),
      .remainder_next (remainder_y_next)
    );

    always_ff @(posedge stage_clk) begin
      step_visible    <= visible_in;
      step_negative_x <= negative_x_in;
      step_negative_y <= negative_y_in;
    end

    // the last step leaves only its quotient digits
    if (step < STEPS - 1) begin : carry_on
      always_ff @(posedge stage_clk) begin
        step_remainder_x    <= remainder_x_next;
        step_remainder_y    <= remainder_y_next;
        step_divisor        <= divisor_in;
        step_divisor_triple <= divisor_triple_in;
      end
    end

    if (step == 0) begin : first_digits
      always_ff @(posedge stage_clk) begin
        digits_x <= digit_x;
        digits_y <= digit_y;
      end
    end else begin : more_digits
      always_ff @(posedge stage_clk) begin
        digits_x <= {steps[step-1].digits_x, digit_x};
        digits_y <= {steps[step-1].digits_y, digit_y};
      end
    end
  end

  assign valid_out   = valid[STAGES];
  assign level_out   = level[STAGES];
  assign visible     = steps[STEPS-1].step_visible;
  assign negative_x  = steps[STEPS-1].step_negative_x;
  assign negative_y  = steps[STEPS-1].step_negative_y;
  assign quotient_x  = steps[STEPS-1].digits_x;
  assign quotient_y  = steps[STEPS-1].digits_y;
  assign payload_out = payload[STAGES];

endmodule
