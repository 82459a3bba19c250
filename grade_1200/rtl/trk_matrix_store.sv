module trk_matrix_store (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic        [5:0]        rotate,
  input  logic        [5:0]        take_sum,
  input  logic        [5:0]        take_solver,
  input  logic signed [2:0][39:0]  sums,
  input  logic        [38:0]       solver_value,
  output logic        [5:0][38:0]  heads
);

  // Ring r holds row r, element 0 at the head when idle. Unit 3 adds to rings 0 and 5, unit 4 to
  // rings 1 and 4, and unit 5 to rings 2 and 3.
  localparam int SUM_OF_RING [6] = '{0, 1, 2, 2, 1, 0};

  for (genvar r = 0; r < 6; r++) begin : g_ring
    logic             ring_clk;
    logic [5:0][38:0] entries;
    logic [38:0]      tail;

    always_comb begin
      if (take_sum[r]) begin
        tail = sums[SUM_OF_RING[r]][38:0];
      end else if (take_solver[r]) begin
        tail = solver_value;
      end else begin
        tail = entries[0];
      end
    end

    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (rotate[r]),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      entries <= {tail, entries[5:1]};
    end

    assign heads[r] = entries[0];
  end

endmodule
