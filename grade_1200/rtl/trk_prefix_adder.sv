module trk_prefix_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // Sklansky prefix tree of generate and propagate, log2(WIDTH) levels deep
  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      localparam int SPAN = 1 << level;
      localparam int ROOT = (index / (2 * SPAN)) * 2 * SPAN + SPAN - 1;

      if ((index / SPAN) % 2 == 1) begin : g_combine
        assign generate_bits[level+1][index] = generate_bits[level][index]
                                               | (propagate_bits[level][index]
                                                  & generate_bits[level][ROOT]);
        assign propagate_bits[level+1][index] = propagate_bits[level][index]
                                                & propagate_bits[level][ROOT];
      end else begin : g_pass
        assign generate_bits[level+1][index] = generate_bits[level][index];
        assign propagate_bits[level+1][index] = propagate_bits[level][index];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
