module tb_clock_gate;

  logic clk = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;

  logic enable;
  logic test_enable;
  logic gated_clk;

  trk_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // enable from a flop on the free clock, as in the design
  logic       enable_next;
  logic [7:0] free_count = 8'd0;
  logic [7:0] sample;
  int         expected_edges = 0;
  int         gated_edges = 0;
  int         samples_checked = 0;
  logic       stray_enable = 1'b0;

  always @(posedge clk) begin
    if (enable || test_enable) begin
      expected_edges++;
    end
    enable <= enable_next;
    free_count <= free_count + 8'd1;
  end

  // a register behind the gate takes the old value of a register on the free clock
  logic edge_expected = 1'b0;
  logic edge_seen = 1'b0;

  always @(posedge gated_clk) begin
    sample <= free_count;
    gated_edges++;
    edge_seen = 1'b1;
  end

  always @(posedge clk) begin
    edge_expected = enable || test_enable;
  end

  always @(negedge clk) begin
    if (edge_seen != edge_expected && $time > 40) begin
      $display("edge %b expected %b at %0t", edge_seen, edge_expected, $time);
    end
    edge_seen = 1'b0;
  end

  always @(negedge gated_clk) begin
    if (sample != free_count - 8'd1) begin
      errors++;
      $display("gated register took %0d with the free count at %0d", sample, free_count);
    end
    samples_checked++;
  end

  // the gated clock only ever moves with the free clock
  always @(gated_clk) begin
    if (gated_clk !== clk) begin
      errors++;
      $display("gated clock %b against clock %b at %0t", gated_clk, clk, $time);
    end
  end

  // an enable that changes while the clock is high must not reach the output
  always @(posedge clk) begin
    if (stray_enable) begin
      #2;
      enable = ~enable;
      #1;
      enable = ~enable;
    end
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    enable = 1'b0;
    enable_next = 1'b0;
    test_enable = 1'b0;
    repeat (3) @(negedge clk);

    // the latch starts unknown, so edges are counted from here
    #1;
    expected_edges = 0;
    gated_edges = 0;

    // random enables
    for (int cycle = 0; cycle < 2000; cycle++) begin
      enable_next = $urandom_range(0, 2) != 0;
      @(negedge clk);
    end

    // pulses while the clock is high
    stray_enable = 1'b1;
    enable_next = 1'b0;
    repeat (50) @(negedge clk);
    enable_next = 1'b1;
    repeat (50) @(negedge clk);
    stray_enable = 1'b0;

    // test enable overrides
    enable_next = 1'b0;
    test_enable = 1'b1;
    repeat (100) @(negedge clk);
    test_enable = 1'b0;
    repeat (3) @(negedge clk);

    $display("gated edges %0d expected %0d, samples checked %0d", gated_edges, expected_edges, samples_checked);
    if (gated_edges != expected_edges) begin
      errors++;
    end
    if (errors == 0 && samples_checked > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("clock gate bench failed");
    end
    $finish;
  end

endmodule
