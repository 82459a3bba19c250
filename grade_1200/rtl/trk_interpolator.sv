module trk_interpolator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     huber,
  input  logic            valid_in,
  input  logic            sample_valid_in,
  input  logic [3:0][7:0] texel,
  input  logic [3:0]      weight_x,
  input  logic [3:0]      weight_y,
  input  logic [91:0]     payload_in,
  output logic            valid_out,
  output logic            sample_valid_out,
  output logic [16:0]     psi,
  output logic [16:0]     residual,
  output logic [83:0]     jacobian
);

  // I = sum over the bits a_k of a and b_l of b, with 16 - a = ~a + 1 and 16 - b = ~b + 1:
  // 2^(k+l) picks the texel (a_k, b_l), 2^k picks I00 or I10, 2^l picks I00 or I01, plus I00
  localparam int ROWS = 25;

  function automatic logic [ROWS-1:0][15:0] row_masks();
    logic [ROWS-1:0][15:0] masks;
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 4; l++) begin
        masks[4*k+l] = 16'h00ff << (k + l);
      end
      masks[16+k] = 16'h00ff << k;
      masks[20+k] = 16'h00ff << k;
    end
    masks[24] = 16'h00ff;
    return masks;
  endfunction

  logic [ROWS-1:0][15:0] rows;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 4; l++) begin
        rows[4*k+l] = 16'(texel[{weight_y[l], weight_x[k]}]) << (k + l);
      end
      rows[16+k] = 16'(weight_x[k] ? texel[1] : texel[0]) << k;
      rows[20+k] = 16'(weight_y[k] ? texel[2] : texel[0]) << k;
    end
    rows[24] = 16'(texel[0]);
  end

  // stage 1: intensity as two rows
  logic        weigh_valid;
  logic        weigh_sample_valid;
  logic [15:0] intensity_sum;
  logic [15:0] intensity_carry;
  logic [91:0] weigh_payload;

  trk_csa_tree #(
    .ROWS       (ROWS),
    .WIDTH      (16),
    .ROW_MASKS  (row_masks()),
    .REGISTERED (1'b1)
  ) u_tree (
    .clk   (clk),
    .rows  (rows),
    .sum   (intensity_sum),
    .carry (intensity_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weigh_valid <= 1'b0;
    end else begin
      weigh_valid <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    weigh_sample_valid <= valid_in && sample_valid_in;
    weigh_payload      <= payload_in;
  end

  // stage 2: residual and Huber clamp, the clamp tests run beside the residual
  logic [7:0]         reference;
  logic signed [19:0] intensity;
  logic signed [19:0] offset;
  logic signed [19:0] threshold;
  logic signed [19:0] difference;
  logic signed [19:0] above;
  logic signed [19:0] below;
  logic [16:0]        clamped;

  assign reference  = weigh_payload[91:84];
  assign intensity  = 20'(intensity_sum) + 20'(intensity_carry);
  assign offset     = 20'({reference, 8'h00});
  assign threshold  = 20'(huber);
  assign difference = intensity - offset;
  assign above      = intensity - offset - threshold - 20'sd1;
  assign below      = intensity - offset + threshold;

  always_comb begin
    if (!above[19]) begin
      clamped = 17'(huber);
    end else if (below[19]) begin
      clamped = 17'(-threshold);
    end else begin
      clamped = difference[16:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= weigh_valid;
    end
  end

  // samples that add nothing are cleared, so the products behind them stay zero
  always_ff @(posedge clk) begin
    sample_valid_out <= weigh_sample_valid;
    psi              <= weigh_sample_valid ? clamped : '0;
    residual         <= weigh_sample_valid ? difference[16:0] : '0;
    jacobian         <= weigh_sample_valid ? weigh_payload[83:0] : '0;
  end

endmodule
