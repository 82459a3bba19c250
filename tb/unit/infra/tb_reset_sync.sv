module tb_reset_sync;

  logic clk = 1'b0;
  int   errors = 0;
  int   checks = 0;

  always #5 clk = ~clk;

  logic unknown_probe;
  logic four_state;

  initial four_state = $isunknown(unknown_probe);

  logic pin_rst_n;
  logic rst_n;

  trk_reset_sync u_sync (
    .clk       (clk),
    .pin_rst_n (pin_rst_n),
    .rst_n     (rst_n)
  );

  // expected pipeline, as sampled on each rising edge
  logic first;
  logic second;
  int   edges = 0;

  always @(posedge clk) begin
    second = first;
    first = pin_rst_n;
    edges++;
  end

  always @(negedge clk) begin
    if (edges >= 2) begin
      checks++;
      if (rst_n !== second) begin
        errors++;
        $display("at %0t reset %b expected %b", $time, rst_n, second);
      end
    end
  end

  // latency of assertion and release, in rising edges
  int fall_edge;
  int rise_edge;
  int assert_edge;
  int release_edge;

  always @(negedge rst_n) begin
    assert_edge = edges;
  end

  always @(posedge rst_n) begin
    release_edge = edges;
  end

  task automatic pulse(input int length);
    // the pin moves between edges, as an asynchronous pin does
    @(negedge clk);
    #($urandom_range(1, 4));
    pin_rst_n = 1'b0;
    fall_edge = edges;
    repeat (length) @(posedge clk);
    #($urandom_range(1, 4));
    pin_rst_n = 1'b1;
    rise_edge = edges;
    repeat (length + 4) @(posedge clk);
    if (assert_edge - fall_edge != 2 || release_edge - rise_edge != 2) begin
      errors++;
      $display("pin low over %0d edges: assertion took %0d edges, release %0d", length, assert_edge - fall_edge, release_edge - rise_edge);
    end
  endtask

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    pin_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    if (four_state && rst_n !== 1'b0) begin
      errors++;
      $display("reset not known low two edges after the pin");
    end
    repeat (3) @(posedge clk);
    #1;
    pin_rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // shortest pulses first, then random lengths
    for (int length = 1; length <= 4; length++) begin
      pulse(length);
    end
    for (int trial = 0; trial < 200; trial++) begin
      pulse($urandom_range(1, 8));
    end

    $display("checks %0d", checks);
    if (errors == 0 && checks > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("reset sync bench failed");
    end
    $finish;
  end

endmodule
