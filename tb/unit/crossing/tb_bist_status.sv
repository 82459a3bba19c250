module tb_bist_status;

  localparam int WORDS = 2048;
  localparam int MARK = WORDS - 64;
  localparam int SETTLE_LIMIT = 40000;
  localparam realtime RING_HALF = 5.0;

  localparam int STATUS_STOPPED = 0;
  localparam int STATUS_BUSY = 3;
  localparam int STATUS_DONE = 4;
  localparam int STATUS_FAIL = 5;

  realtime period = 0.94;
  int      tests = 32;
  int      errors = 0;

  task automatic fail_check(input string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors > 20) begin
      $fatal(1, "BENCH FAIL, too many errors");
    end
  endtask

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    realtime high;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.94;
    end
    high = $floor(period * 500.0) / 1000.0;
    forever begin
      #(period - high);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  // The ring clock can be told to rise at a given time (ring_target). It then stretches one low
  // phase, never shortens one, so that its edges sweep across the core's events.
  realtime ring_rise = RING_HALF;
  realtime ring_target = 0.0;

  initial begin
    #(RING_HALF);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      ring_rise = $realtime + RING_HALF;
      if (ring_target > 0.0 && ring_target <= ring_rise) begin
        ring_target = 0.0;
      end else if (ring_target > ring_rise && ring_target <= ring_rise + 2.0 * RING_HALF) begin
        ring_rise = ring_target;
        ring_target = 0.0;
      end
      #(ring_rise - $realtime);
    end
  end

  function automatic realtime next_ring_rise();
    realtime rise;
    if (ring_clk) begin
      rise = ring_rise + 2.0 * RING_HALF;
      if (ring_target > rise && ring_target <= rise + 2.0 * RING_HALF) begin
        rise = ring_target;
      end
    end else begin
      rise = ring_rise;
    end
    return rise;
  endfunction

  int unsigned ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // core side
  logic            core_rst_n = 1'b0;
  logic            ring_rst_n = 1'b0;
  logic            ring_request;
  logic            request;
  logic [3:0]      partition_result = '0;
  logic [3:0][7:0] partition_fail = '0;
  logic            active;
  logic            downlink_bist;
  logic            clear;
  logic            ram_ce;
  logic            ram_we;
  logic [10:0]     ram_addr;
  logic [38:0]     ram_wdata;
  logic [1:0][38:0] ram_rdata;
  logic            taken;
  logic            done;
  logic            fail;
  logic [1:0]      fail_bits;

  trk_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (ring_request),
    .sync_out (request)
  );

  trk_bist_control dut (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .stopped          (1'b1),
    .run              (1'b0),
    .request          (request),
    .status_clear     (1'b0),
    .partition_result (partition_result),
    .partition_fail   (partition_fail),
    .active           (active),
    .downlink_bist    (downlink_bist),
    .clear            (clear),
    .ram_ce           (ram_ce),
    .ram_we           (ram_we),
    .ram_addr         (ram_addr),
    .ram_wdata        (ram_wdata),
    .ram_rdata        (ram_rdata),
    .taken            (taken),
    .done             (done),
    .fail             (fail),
    .fail_bits        (fail_bits)
  );

  // record srams, with bit 0 of one word stuck at one when a fault is planned
  logic [38:0] memory [2][WORDS];
  int          fault_memory = -1;
  int          fault_word = 0;

  always @(posedge core_clk) begin
    if (ram_ce) begin
      for (int index = 0; index < 2; index++) begin
        if (ram_we) begin
          memory[index][ram_addr] <= ram_wdata | 39'(index == fault_memory && int'(ram_addr) == fault_word);
        end else begin
          ram_rdata[index] <= memory[index][ram_addr];
        end
      end
    end
  end

  // partitions report their own march some cycles after the downlink command
  int         partition_delay [4];
  int         countdown [4] = '{-1, -1, -1, -1};
  logic [7:0] partition_plan [4];

  always @(posedge core_clk) begin
    for (int index = 0; index < 4; index++) begin
      partition_result[index] <= 1'b0;
      if (!core_rst_n) begin
        countdown[index] = -1;
      end else if (downlink_bist) begin
        countdown[index] = partition_delay[index];
      end else if (countdown[index] == 0) begin
        partition_result[index] <= 1'b1;
        partition_fail[index] <= partition_plan[index];
        countdown[index] = -1;
      end else if (countdown[index] > 0) begin
        countdown[index]--;
      end
    end
  end

  // Each level reaches the ring side after a delay of its own below one core_clk period. Where a
  // ring_clk edge falls inside that period, the levels marked early arrive before it and the rest
  // after it, as two first stages that resolve apart would show them.
  bit early_busy;
  bit early_done;
  bit early_fail;
  bit early_taken;

  function automatic realtime skew(input bit early);
    realtime gap;
    real     share;
    gap = next_ring_rise() - $realtime;
    share = real'($urandom_range(900, 100)) / 1000.0;
    if (gap > 0.0 && gap < period) begin
      return early ? gap * share : gap + (period - gap) * share;
    end
    return period * share;
  endfunction

  logic line_busy;
  logic line_done;
  logic line_fail;
  logic line_taken;

  always @(active) begin
    line_busy <= #(skew(early_busy)) active;
  end

  always @(done) begin
    line_done <= #(skew(early_done)) done;
  end

  always @(fail) begin
    line_fail <= #(skew(early_fail)) fail;
  end

  always @(taken) begin
    line_taken <= #(skew(early_taken)) taken;
  end

  // ring side
  logic [7:0]  status;
  logic        bist_taken;
  logic [23:0] frames;
  logic [31:0] cost;
  logic [11:0] count;
  logic [15:0] update_max;
  logic [1:0]  bist_fail;

  trk_status_sync u_status (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .scan_en         (1'b0),
    .core_status     ({2'b00, line_fail, line_done, line_busy, 2'b00, 1'b1}),
    .core_bist_taken (line_taken),
    .core_frames     (24'd0),
    .core_cost       (32'd0),
    .core_count      (12'd0),
    .core_update_max (16'd0),
    .core_bist_fail  (fail_bits),
    .status          (status),
    .bist_taken      (bist_taken),
    .frames          (frames),
    .cost            (cost),
    .count           (count),
    .update_max      (update_max),
    .bist_fail       (bist_fail)
  );

  // CONTROL bit 1 as the top's register block keeps it, cleared as the core's taken rises
  logic write_bist = 1'b0;
  logic taken_seen;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_request <= 1'b0;
      taken_seen <= 1'b0;
    end else begin
      taken_seen <= bist_taken;
      if (write_bist) begin
        ring_request <= 1'b1;
      end else if (bist_taken && !taken_seen) begin
        ring_request <= 1'b0;
      end
    end
  end

  // bookkeeping of the core's results
  bit planned_fail = 1'b0;
  bit latest_fail = 1'b0;
  bit finished = 1'b0;
  realtime done_time = 0.0;

  realtime done_gap = 0.0;

  always @(posedge done) begin
    latest_fail = planned_fail;
    finished = 1'b1;
    done_time = $realtime;
    done_gap = next_ring_rise() - $realtime;
  end

  // final march element, the only one that reads in consecutive cycles
  logic reading = 1'b0;
  realtime mark_time = 0.0;
  realtime steer_gap = 0.0;
  realtime finish_lead = 0.0;

  always @(posedge core_clk) begin
    if (ram_ce && !ram_we && reading && int'(ram_addr) == MARK) begin
      mark_time = $realtime;
      if (finish_lead > 0.0 && steer_gap > 0.0) begin
        ring_target = mark_time + finish_lead + steer_gap;
      end
    end
    reading <= ram_ce && !ram_we;
  end

  // checks on the value that each ring_clk edge can capture, from the edge at which a read first
  // shows the request taken until STATUS shows the done of that BIST
  bit requested = 1'b0;
  bit pending = 1'b0;
  bit window = 1'b0;
  int done_reads = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_cycle > 4) begin
      if (requested && ring_request === 1'b1) begin
        pending = 1'b1;
      end
      if (pending && ring_request === 1'b0) begin
        pending = 1'b0;
        window = 1'b1;
      end

      if (status[STATUS_DONE] === 1'b1 && status[STATUS_FAIL] !== latest_fail) begin
        fail_check($sformatf("STATUS %b shows bist_done with bist_fail %b, the BIST gave %b", status,
                             status[STATUS_FAIL], latest_fail));
      end
      if (window && status[STATUS_BUSY] !== 1'b1 && status[STATUS_DONE] !== 1'b1) begin
        fail_check($sformatf("STATUS %b shows neither bist_busy nor bist_done after the request was taken", status));
      end
      if (window && !finished && status[STATUS_DONE] !== 1'b0) begin
        fail_check($sformatf("STATUS %b shows the previous bist_done after the request was taken", status));
      end
      if (status[STATUS_DONE] === 1'b1) begin
        done_reads++;
      end

      if (window && finished && status[STATUS_DONE] === 1'b1) begin
        window = 1'b0;
        requested = 1'b0;
      end
    end
  end

  task automatic plan_test(input int index);
    fault_memory = -1;
    for (int partition = 0; partition < 4; partition++) begin
      partition_plan[partition] = 8'd0;
      partition_delay[partition] = $urandom_range(3000, 200);
    end
    case (index % 4)
      1: begin
        fault_memory = (index / 4) % 2;
        fault_word = $urandom_range(WORDS - 1);
      end
      3: begin
        partition_plan[(index / 4) % 4] = 8'(1 << ((index / 4) % 8));
      end
      default: begin
      end
    endcase
    planned_fail = fault_memory >= 0 || index % 4 == 3;
  endtask

  task automatic run_test(input int index);
    int waited;
    finished = 1'b0;
    @(negedge ring_clk);
    write_bist = 1'b1;
    requested = 1'b1;
    @(negedge ring_clk);
    write_bist = 1'b0;

    waited = 0;
    while (!(status[STATUS_DONE] === 1'b1 && status[STATUS_BUSY] === 1'b0 && !requested && finished)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > SETTLE_LIMIT) begin
        fail_check($sformatf("BIST %0d never ended, STATUS %b", index, status));
        return;
      end
    end
    $display("BIST %0d: fail %0b, ring edge %0.3f ns after done, early %0b%0b%0b%0b (busy done fail taken)",
             index, latest_fail, done_gap, early_busy, early_done, early_fail, early_taken);
  endtask

  initial begin
    void'($value$plusargs("tests=%d", tests));

    // both resets
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    if (status[STATUS_STOPPED] !== 1'b1 || status[STATUS_DONE] !== 1'b0) begin
      fail_check($sformatf("STATUS %b after the resets", status));
    end

    // BIST ends swept across the ring_clk phase, the first unsteered to find the march's lead
    for (int index = 0; index < tests; index++) begin
      plan_test(index);
      early_busy = index % 3 == 1;
      early_done = index % 3 == 0;
      early_fail = index % 3 != 0;
      early_taken = index % 2 == 0;
      steer_gap = index == 0 ? 0.0 : period * (0.05 + 0.9 * ((real'(index) * 0.618034) - $floor(real'(index) * 0.618034)));
      run_test(index);
      if (index == 0) begin
        finish_lead = done_time - mark_time;
        $display("done follows the mark read by %0.3f ns", finish_lead);
      end
    end

    // core reset after a failing BIST, with the cleared fail ahead of the cleared done
    for (int index = tests; index < tests + 2; index++) begin
      realtime reset_edge;
      plan_test(3);
      steer_gap = 0.0;
      run_test(index);
      if (latest_fail !== 1'b1) begin
        fail_check("the BIST before the core reset did not fail");
      end
      early_busy = 1'b1;
      early_done = 1'b0;
      early_fail = 1'b1;
      early_taken = 1'b1;
      @(posedge core_clk);
      reset_edge = $realtime + 32.0 * period;
      ring_target = reset_edge + period * (index == tests ? 0.5 : 0.2);
      repeat (31) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (8) @(negedge core_clk);
      core_rst_n = 1'b1;
      repeat (8) @(posedge ring_clk);
      if (status[STATUS_DONE] !== 1'b0 || status[STATUS_BUSY] !== 1'b0) begin
        fail_check($sformatf("STATUS %b after the core reset", status));
      end
      $display("core reset %0d after a failing BIST", index - tests);
    end

    // a clean BIST after the reset
    plan_test(0);
    steer_gap = 0.0;
    run_test(tests + 2);
    if (latest_fail !== 1'b0) begin
      fail_check("the clean BIST after the core reset failed");
    end

    if (done_reads == 0) begin
      fail_check("no STATUS showed bist_done");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL, %0d errors", errors);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "BENCH FAIL, time limit");
  end

endmodule
