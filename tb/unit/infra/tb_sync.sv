module tb_sync;

  logic clk = 1'b0;
  int   errors = 0;
  int   checks = 0;

  always #5 clk = ~clk;

  logic       rst_n;
  logic [2:0] bus_in;
  logic [2:0] bus_out;
  logic       bit_in;
  logic       bit_out;

  trk_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b101)
  ) u_bus (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bus_in),
    .sync_out (bus_out)
  );

  trk_sync u_bit (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bit_in),
    .sync_out (bit_out)
  );

  // expected pipeline, as sampled on each rising edge
  logic [2:0] bus_first;
  logic [2:0] bus_second;
  logic       bit_first;
  logic       bit_second;
  logic       started = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      bus_first = 3'b101;
      bus_second = 3'b101;
      bit_first = 1'b0;
      bit_second = 1'b0;
      started = 1'b1;
    end else begin
      bus_second = bus_first;
      bus_first = bus_in;
      bit_second = bit_first;
      bit_first = bit_in;
    end
  end

  always @(negedge clk) begin
    if (started) begin
      checks++;
      if (bus_out !== bus_second || bit_out !== bit_second) begin
        errors++;
        $display("at %0t bus %b expected %b, bit %b expected %b", $time, bus_out, bus_second, bit_out, bit_second);
      end
    end
  end

  // inputs move at any time between edges
  initial begin
    bus_in = 3'b000;
    bit_in = 1'b0;
    forever begin
      #($urandom_range(1, 4));
      bus_in[$urandom_range(0, 2)] = $urandom_range(0, 1);
      #($urandom_range(1, 4));
      bit_in = $urandom_range(0, 1);
      #(($urandom_range(0, 3) == 0) ? 1 : 10);
    end
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2000) @(negedge clk);

    // reset in mid-traffic, one cycle long
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (500) @(negedge clk);

    $display("checks %0d", checks);
    if (errors == 0 && checks > 2000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("sync bench failed");
    end
    $finish;
  end

endmodule
