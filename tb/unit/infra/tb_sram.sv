module tb_sram;

  logic clk = 1'b0;
  int   errors = 0;
  int   reads = 0;

  always #1 clk = ~clk;

  // four-state simulation is told apart by an undriven probe
  logic unknown_probe;
  logic four_state;

  initial four_state = $isunknown(unknown_probe);

  logic         wide_ce;
  logic         wide_we;
  logic [7:0]   wide_addr;
  logic [127:0] wide_wdata;
  logic [127:0] wide_rdata;

  trk_sram_256x128 u_wide (
    .clk   (clk),
    .ce    (wide_ce),
    .we    (wide_we),
    .addr  (wide_addr),
    .wdata (wide_wdata),
    .rdata (wide_rdata)
  );

  logic        deep_ce;
  logic        deep_we;
  logic [10:0] deep_addr;
  logic [38:0] deep_wdata;
  logic [38:0] deep_rdata;

  trk_sram_2048x39 u_deep (
    .clk   (clk),
    .ce    (deep_ce),
    .we    (deep_we),
    .addr  (deep_addr),
    .wdata (deep_wdata),
    .rdata (deep_rdata)
  );

  // reference contents
  logic [127:0] wide_ref [256];
  logic [38:0]  deep_ref [2048];
  logic         wide_written [256];
  logic         deep_written [2048];

  // expected read data, checked in the cycle after the access
  logic         wide_check;
  logic [127:0] wide_expect;
  logic         deep_check;
  logic [38:0]  deep_expect;
  logic         wide_check_late = 1'b0;
  logic [127:0] wide_expect_late;
  logic         deep_check_late = 1'b0;
  logic [38:0]  deep_expect_late;

  always @(posedge clk) begin
    if (wide_check_late && wide_rdata !== wide_expect_late) begin
      errors++;
      $display("wide read: got %h expected %h", wide_rdata, wide_expect_late);
    end
    if (deep_check_late && deep_rdata !== deep_expect_late) begin
      errors++;
      $display("deep read: got %h expected %h", deep_rdata, deep_expect_late);
    end
    reads += int'(wide_check_late) + int'(deep_check_late);
    wide_check_late <= wide_check;
    wide_expect_late <= wide_expect;
    deep_check_late <= deep_check;
    deep_expect_late <= deep_expect;
  end

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic wide_access(input logic write, input logic [7:0] address, input logic [127:0] data);
    wide_ce = 1'b1;
    wide_we = write;
    wide_addr = address;
    wide_wdata = data;
    wide_check = wide_written[address];
    wide_expect = wide_ref[address];
    if (write) begin
      wide_ref[address] = data;
      wide_written[address] = 1'b1;
    end
    @(negedge clk);
  endtask

  task automatic deep_access(input logic write, input logic [10:0] address, input logic [38:0] data);
    deep_ce = 1'b1;
    deep_we = write;
    deep_addr = address;
    deep_wdata = data;
    deep_check = deep_written[address];
    deep_expect = deep_ref[address];
    if (write) begin
      deep_ref[address] = data;
      deep_written[address] = 1'b1;
    end
    @(negedge clk);
  endtask

  task automatic idle_cycle();
    wide_ce = 1'b0;
    wide_we = 1'b0;
    wide_check = 1'b0;
    deep_ce = 1'b0;
    deep_we = 1'b0;
    deep_check = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    for (int word = 0; word < 256; word++) begin
      wide_written[word] = 1'b0;
    end
    for (int word = 0; word < 2048; word++) begin
      deep_written[word] = 1'b0;
    end
    wide_ce = 1'b0;
    wide_we = 1'b0;
    wide_check = 1'b0;
    deep_ce = 1'b0;
    deep_we = 1'b0;
    deep_check = 1'b0;
    @(negedge clk);

    // a write replaces the word: ones, then a sparse word, must read back sparse
    wide_access(1'b1, 8'd7, {128{1'b1}});
    wide_access(1'b1, 8'd7, 128'h1);
    wide_access(1'b0, 8'd7, '0);
    deep_access(1'b1, 11'd2047, {39{1'b1}});
    deep_access(1'b1, 11'd2047, 39'h2);
    deep_access(1'b0, 11'd2047, '0);
    idle_cycle();

    // a write returns the old word
    wide_access(1'b1, 8'd7, 128'hfeed);
    wide_access(1'b0, 8'd7, '0);
    deep_access(1'b1, 11'd2047, 39'h5a5a);
    deep_access(1'b0, 11'd2047, '0);
    idle_cycle();

    // fill every word, then random traffic
    for (int word = 0; word < 256; word++) begin
      wide_access(1'b1, 8'(word), random_word());
    end
    for (int word = 0; word < 2048; word++) begin
      deep_access(1'b1, 11'(word), 39'(random_word()));
    end
    for (int step = 0; step < 4000; step++) begin
      if ($urandom_range(0, 4) == 0) begin
        idle_cycle();
      end else begin
        fork
          wide_access($urandom_range(0, 1) == 1, 8'($urandom), random_word());
          deep_access($urandom_range(0, 1) == 1, 11'($urandom), 39'(random_word()));
        join
      end
    end
    idle_cycle();

    // read data is unknown after a cycle with ce low
    @(negedge clk);
    if (four_state && !$isunknown(wide_rdata)) begin
      errors++;
      $display("wide read data known after an idle cycle");
    end
    if (four_state && !$isunknown(deep_rdata)) begin
      errors++;
      $display("deep read data known after an idle cycle");
    end

    $display("reads checked %0d", reads);
    if (errors == 0 && reads > 4000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("sram bench failed");
    end
    $finish;
  end

endmodule
