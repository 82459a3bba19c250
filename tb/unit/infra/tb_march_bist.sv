module tb_march_bist;

  logic clk = 1'b0;
  int   errors = 0;
  int   now = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    now++;
  end

  task automatic next_cycle();
    @(negedge clk);
    #1;
  endtask

  // wide memories behind the wrappers and the access mux
  localparam int WIDE_COUNT = 2;

  logic                               wide_rst_n;
  logic                               wide_start;
  logic                               wide_busy;
  logic                               wide_done;
  logic [WIDE_COUNT-1:0]              wide_fail;
  logic                               wide_ce;
  logic                               wide_we;
  logic [7:0]                         wide_addr;
  logic [127:0]                       wide_wdata;
  logic [WIDE_COUNT-1:0][127:0]       wide_rdata;
  logic                               func_ce;
  logic                               func_we;
  logic [7:0]                         func_addr;
  logic [127:0]                       func_wdata;
  logic                               ram_ce;
  logic                               ram_we;
  logic [7:0]                         ram_addr;
  logic [127:0]                       ram_wdata;

  trk_march_bist #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (128),
    .COUNT      (WIDE_COUNT),
    .DEPTH      (256)
  ) u_wide_bist (
    .clk   (clk),
    .rst_n (wide_rst_n),
    .start (wide_start),
    .busy  (wide_busy),
    .done  (wide_done),
    .fail  (wide_fail),
    .ce    (wide_ce),
    .we    (wide_we),
    .addr  (wide_addr),
    .wdata (wide_wdata),
    .rdata (wide_rdata)
  );

  trk_sram_mux #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (128)
  ) u_mux (
    .bist_select (wide_busy),
    .bist_ce     (wide_ce),
    .bist_we     (wide_we),
    .bist_addr   (wide_addr),
    .bist_wdata  (wide_wdata),
    .func_ce     (func_ce),
    .func_we     (func_we),
    .func_addr   (func_addr),
    .func_wdata  (func_wdata),
    .ram_ce      (ram_ce),
    .ram_we      (ram_we),
    .ram_addr    (ram_addr),
    .ram_wdata   (ram_wdata)
  );

  for (genvar memory = 0; memory < WIDE_COUNT; memory++) begin : g_wide
    trk_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (wide_rdata[memory])
    );
  end

  // deep memories of the record store
  logic                   deep_start;
  logic                   deep_busy;
  logic                   deep_done;
  logic [1:0]             deep_fail;
  logic                   deep_ce;
  logic                   deep_we;
  logic [10:0]            deep_addr;
  logic [38:0]            deep_wdata;
  logic [1:0][38:0]       deep_rdata;

  trk_march_bist #(
    .ADDR_WIDTH (11),
    .DATA_WIDTH (39),
    .COUNT      (2)
  ) u_deep_bist (
    .clk   (clk),
    .rst_n (wide_rst_n),
    .start (deep_start),
    .busy  (deep_busy),
    .done  (deep_done),
    .fail  (deep_fail),
    .ce    (deep_ce),
    .we    (deep_we),
    .addr  (deep_addr),
    .wdata (deep_wdata),
    .rdata (deep_rdata)
  );

  for (genvar memory = 0; memory < 2; memory++) begin : g_deep
    trk_sram_2048x39 u_sram (
      .clk   (clk),
      .ce    (deep_ce),
      .we    (deep_we),
      .addr  (deep_addr),
      .wdata (deep_wdata),
      .rdata (deep_rdata[memory])
    );
  end

  // small memories with injected faults; depth 12 is not a power of two
  localparam int SMALL_COUNT = 3;
  localparam int SMALL_DEPTH = 12;

  typedef enum int {
    HEALTHY,
    STUCK_AT,
    NO_RISE,
    ALIAS,
    RISE_INVERTS,
    FALL_CLEARS,
    LATE_READ,
    OUTPUT_STUCK
  } fault_t;

  logic                         small_rst_n;
  logic                         small_start;
  logic                         small_busy;
  logic                         small_done;
  logic [SMALL_COUNT-1:0]       small_fail;
  logic                         small_ce;
  logic                         small_we;
  logic [3:0]                   small_addr;
  logic [7:0]                   small_wdata;
  logic [SMALL_COUNT-1:0][7:0]  small_rdata;
  logic [SMALL_COUNT-1:0][7:0]  late_rdata;

  trk_march_bist #(
    .ADDR_WIDTH (4),
    .DATA_WIDTH (8),
    .COUNT      (SMALL_COUNT),
    .DEPTH      (SMALL_DEPTH)
  ) u_small_bist (
    .clk   (clk),
    .rst_n (small_rst_n),
    .start (small_start),
    .busy  (small_busy),
    .done  (small_done),
    .fail  (small_fail),
    .ce    (small_ce),
    .we    (small_we),
    .addr  (small_addr),
    .wdata (small_wdata),
    .rdata (small_rdata)
  );

  fault_t     fault [SMALL_COUNT];
  logic [3:0] fault_word;
  logic [3:0] fault_other;
  logic [2:0] fault_bit;
  logic       fault_value;
  logic [7:0] cells [SMALL_COUNT][16];
  logic [7:0] early_rdata [SMALL_COUNT];

  for (genvar memory = 0; memory < SMALL_COUNT; memory++) begin : g_small
    always @(posedge clk) begin
      if (small_ce) begin
        early_rdata[memory] <= cells[memory][small_addr];
        if (small_we) begin
          logic [7:0] word;

          word = small_wdata;
          if (fault[memory] == NO_RISE && small_addr == fault_word && !cells[memory][small_addr][fault_bit]) begin
            word[fault_bit] = 1'b0;
          end
          if (fault[memory] == STUCK_AT && small_addr == fault_word) begin
            word[fault_bit] = fault_value;
          end
          cells[memory][small_addr] <= word;
          if (fault[memory] == ALIAS && small_addr == fault_word) begin
            cells[memory][fault_other] <= word;
          end
          // coupling from a bit of one word to the same bit of another, in either address order
          if (fault[memory] == RISE_INVERTS && small_addr == fault_word && !cells[memory][small_addr][fault_bit] && word[fault_bit]) begin
            cells[memory][fault_other][fault_bit] <= !cells[memory][fault_other][fault_bit];
          end
          if (fault[memory] == FALL_CLEARS && small_addr == fault_word && cells[memory][small_addr][fault_bit] && !word[fault_bit]) begin
            cells[memory][fault_other][fault_bit] <= 1'b0;
          end
        end
      end else begin
        early_rdata[memory] <= 'x;
      end
    end

    always @(posedge clk) begin
      late_rdata[memory] <= early_rdata[memory];
    end

    always_comb begin
      if (fault[memory] == LATE_READ) begin
        small_rdata[memory] = late_rdata[memory];
      end else begin
        small_rdata[memory] = early_rdata[memory];
      end
      if (fault[memory] == OUTPUT_STUCK) begin
        small_rdata[memory][fault_bit] = fault_value;
      end
    end
  end

  // march c- as a list of operations: write, address, value
  typedef struct {
    logic       write;
    int         address;
    logic       value;
  } operation_t;

  operation_t reference [$];

  function automatic void build_reference(input int depth);
    reference.delete();
    for (int address = 0; address < depth; address++) begin
      reference.push_back('{1'b1, address, 1'b0});
    end
    for (int element = 1; element <= 4; element++) begin
      for (int step = 0; step < depth; step++) begin
        int address;

        address = element >= 3 ? depth - 1 - step : step;
        reference.push_back('{1'b0, address, element % 2 == 0});
        reference.push_back('{1'b1, address, element % 2 == 1});
      end
    end
    for (int address = 0; address < depth; address++) begin
      reference.push_back('{1'b0, address, 1'b0});
    end
  endfunction

  // one run: start pulse, operations against the list, busy and done timing
  task automatic run_wide(input int start_cycle_offset);
    int index;
    int start_cycle;

    build_reference(256);
    wide_start = 1'b1;
    next_cycle();
    wide_start = 1'b0;
    start_cycle = now;
    index = 0;
    while (!wide_done) begin
      if (!wide_busy) begin
        errors++;
        $display("wide: not busy and not done at cycle %0d", now);
        break;
      end
      if (ram_ce) begin
        if (index >= reference.size()) begin
          errors++;
          $display("wide: operation %0d past the end", index);
        end else if (ram_we !== reference[index].write || ram_addr !== 8'(reference[index].address)
                     || ram_we && ram_wdata !== {128{reference[index].value}}) begin
          errors++;
          $display("wide: operation %0d we %b addr %0d, expected we %b addr %0d", index, ram_we, ram_addr,
                   reference[index].write, reference[index].address);
        end
        index++;
      end
      next_cycle();
    end
    if (index != 10 * 256 || now - start_cycle != 10 * 256 + 1) begin
      errors++;
      $display("wide: %0d operations, done after %0d cycles", index, now - start_cycle);
    end
  endtask

  task automatic run_small(input fault_t kinds [SMALL_COUNT]);
    logic [SMALL_COUNT-1:0] expected;

    for (int memory = 0; memory < SMALL_COUNT; memory++) begin
      fault[memory] = kinds[memory];
      expected[memory] = kinds[memory] != HEALTHY;
    end
    fault_word = 4'($urandom_range(0, SMALL_DEPTH - 1));
    fault_other = 4'((fault_word + $urandom_range(1, SMALL_DEPTH - 1)) % SMALL_DEPTH);
    fault_bit = 3'($urandom);
    fault_value = 1'($urandom);
    small_start = 1'b1;
    next_cycle();
    small_start = 1'b0;
    while (!small_done) begin
      next_cycle();
    end
    if (small_fail !== expected) begin
      errors++;
      $display("small: faults %p word %0d other %0d bit %0d: fail %b, expected %b", kinds, fault_word, fault_other, fault_bit,
               small_fail, expected);
    end
  endtask

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    fault_t kinds [SMALL_COUNT];
    int     runs;

    runs = 0;
    wide_rst_n = 1'b0;
    small_rst_n = 1'b0;
    wide_start = 1'b0;
    deep_start = 1'b0;
    small_start = 1'b0;
    func_ce = 1'b0;
    func_we = 1'b0;
    func_addr = 8'h00;
    func_wdata = '0;
    for (int memory = 0; memory < SMALL_COUNT; memory++) begin
      fault[memory] = HEALTHY;
      for (int word = 0; word < 16; word++) begin
        cells[memory][word] = 8'($urandom);
      end
    end
    repeat (3) next_cycle();
    wide_rst_n = 1'b1;
    small_rst_n = 1'b1;
    next_cycle();
    if (wide_busy !== 1'b0 || wide_done !== 1'b0 || wide_fail !== '0 || small_busy !== 1'b0 || small_done !== 1'b0) begin
      errors++;
      $display("status after reset: busy %b done %b fail %b", wide_busy, wide_done, wide_fail);
    end

    // functional access passes the mux while the test is idle
    func_ce = 1'b1;
    func_we = 1'b1;
    func_addr = 8'h21;
    func_wdata = {4{32'h0bad_f00d}};
    next_cycle();
    func_we = 1'b0;
    next_cycle();
    func_ce = 1'b0;
    if (g_wide[0].u_sram.rdata !== {4{32'h0bad_f00d}}) begin
      errors++;
      $display("functional write through the mux read back %h", g_wide[0].u_sram.rdata);
    end

    // healthy wide memories, with a start while busy ignored
    fork
      run_wide(0);
      begin
        repeat (100) next_cycle();
        wide_start = 1'b1;
        next_cycle();
        wide_start = 1'b0;
      end
    join
    runs++;
    if (wide_fail !== '0) begin
      errors++;
      $display("wide: healthy memories failed %b", wide_fail);
    end
    repeat (5) next_cycle();
    if (wide_done !== 1'b1 || wide_busy !== 1'b0) begin
      errors++;
      $display("wide: done not held");
    end

    // deep memories
    deep_start = 1'b1;
    next_cycle();
    deep_start = 1'b0;
    begin
      int cycles;

      cycles = 1;
      while (!deep_done) begin
        next_cycle();
        cycles++;
      end
      runs++;
      if (deep_fail !== 2'b00 || cycles - 1 != 10 * 2048 + 1) begin
        errors++;
        $display("deep: fail %b after %0d cycles", deep_fail, cycles - 1);
      end
    end

    // reset in mid-test stops it and clears the status
    wide_start = 1'b1;
    next_cycle();
    wide_start = 1'b0;
    repeat (700) next_cycle();
    wide_rst_n = 1'b0;
    next_cycle();
    wide_rst_n = 1'b1;
    if (wide_busy !== 1'b0 || wide_done !== 1'b0 || wide_fail !== '0 || ram_ce !== 1'b0) begin
      errors++;
      $display("wide: reset in mid-test left busy %b done %b fail %b ce %b", wide_busy, wide_done, wide_fail, ram_ce);
    end
    next_cycle();
    run_wide(0);
    runs++;

    // every fault on one memory at a time, then on two
    for (int kind = STUCK_AT; kind <= OUTPUT_STUCK; kind++) begin
      for (int trial = 0; trial < 6; trial++) begin
        for (int memory = 0; memory < SMALL_COUNT; memory++) begin
          kinds[memory] = memory == trial % SMALL_COUNT ? fault_t'(kind) : HEALTHY;
        end
        run_small(kinds);
        runs++;
      end
    end
    for (int trial = 0; trial < 30; trial++) begin
      for (int memory = 0; memory < SMALL_COUNT; memory++) begin
        kinds[memory] = $urandom_range(0, 1) == 0 ? HEALTHY : fault_t'($urandom_range(STUCK_AT, OUTPUT_STUCK));
      end
      run_small(kinds);
      runs++;
    end

    // a start clears an earlier failure
    kinds = '{HEALTHY, HEALTHY, HEALTHY};
    run_small(kinds);
    runs++;

    $display("runs %0d", runs);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("march bist bench failed");
    end
    $finish;
  end

endmodule
