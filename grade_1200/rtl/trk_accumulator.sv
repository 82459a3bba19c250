module trk_accumulator #(
  parameter int LANES = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        clear,
  input  logic [LANES-1:0]            valid_in,
  input  logic [LANES-1:0]            sample_valid_in,
  input  logic [LANES-1:0][16:0]      psi,
  input  logic [LANES-1:0][16:0]      residual,
  input  logic [LANES-1:0][83:0]      jacobian,
  output logic [LANES-1:0]            finishing,
  output logic [5:0][41:0]            gradient,
  output logic [47:0]                 cost,
  output logic [9:0]                  count
);

  // stage 1: products as two rows each
  logic [LANES-1:0]                 product_valid;
  logic [LANES-1:0]                 product_sample_valid;
  logic [LANES-1:0][5:0][30:0]      term_sum;
  logic [LANES-1:0][5:0][30:0]      term_carry;
  logic [LANES-1:0][33:0]           cost_sum;
  logic [LANES-1:0][33:0]           cost_carry;
  logic [30:0]                      term_offset;
  logic [33:0]                      cost_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= '0;
    end else begin
      product_valid <= valid_in;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [5:0][30:0] term_offsets;
    logic [33:0]      cost_offsets;

    for (genvar element = 0; element < 6; element++) begin : elements
      trk_booth_multiplier #(
        .A_WIDTH   (17),
        .A_SIGNED  (1'b1),
        .B_WIDTH   (14),
        .B_SIGNED  (1'b1),
        .OUT_WIDTH (31)
      ) u_term (
        .clk    (clk),
        .a      (psi[lane]),
        .b      (jacobian[lane][14*element +: 14]),
        .negate (1'b0),
        .addend ('0),
        .sum    (term_sum[lane][element]),
        .carry  (term_carry[lane][element]),
        .offset (term_offsets[element])
      );
    end

    trk_booth_multiplier #(
      .A_WIDTH   (17),
      .A_SIGNED  (1'b1),
      .B_WIDTH   (17),
      .B_SIGNED  (1'b1),
      .OUT_WIDTH (34)
    ) u_cost (
      .clk    (clk),
      .a      (psi[lane]),
      .b      (residual[lane]),
      .negate (1'b0),
      .addend ('0),
      .sum    (cost_sum[lane]),
      .carry  (cost_carry[lane]),
      .offset (cost_offsets)
    );

    // every multiplier of one form has the same offset
    if (lane == 0) begin : offsets
      assign term_offset = term_offsets[0];
      assign cost_offset = cost_offsets;
    end

    always_ff @(posedge clk) begin
      product_sample_valid[lane] <= sample_valid_in[lane];
    end
  end

  // stage 2: the sums, cleared by a start
  logic [5:0][41:0] gradient_next;
  logic [47:0]      cost_next;
  logic [9:0]       count_next;

  always_comb begin
    for (int element = 0; element < 6; element++) begin
      gradient_next[element] = gradient[element];
      for (int lane = 0; lane < LANES; lane++) begin
        gradient_next[element] = gradient_next[element] + 42'(term_sum[lane][element])
                               + 42'(term_carry[lane][element]) - 42'(term_offset);
      end
    end
    cost_next  = cost;
    count_next = count;
    for (int lane = 0; lane < LANES; lane++) begin
      cost_next  = cost_next + 48'(cost_sum[lane]) + 48'(cost_carry[lane]) - 48'(cost_offset);
      count_next = count_next + 10'(product_valid[lane] && product_sample_valid[lane]);
    end
  end

  logic sums_enable;
  logic sums_clk;

  assign sums_enable = clear || !rst_n || (|(product_valid & product_sample_valid));

  trk_clock_gate u_gate (
    .clk         (clk),
    .enable      (sums_enable),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge sums_clk) begin
    if (clear) begin
      gradient <= '0;
      cost     <= '0;
    end else begin
      gradient <= gradient_next;
      cost     <= cost_next;
    end
  end

  assign finishing = product_valid;

endmodule
