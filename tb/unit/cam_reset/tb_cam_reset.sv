module tb_cam_reset;

  localparam int BEATS = 3000;
  localparam int ROWS = 512;
  localparam int TIMEOUT = 40000;
  localparam realtime RING_PERIOD = 10.0;

  localparam logic [9:0] ADDR_WARP = 10'h200;
  localparam logic [9:0] ADDR_START = 10'h203;
  localparam logic [9:0] ADDR_BIST = 10'h205;

  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_BIST_FAIL = 8'h02;
  localparam logic [7:0] REG_SAMPLES = 8'h03;
  localparam logic [7:0] REG_SAMPLE_CYCLES = 8'h04;
  localparam logic [7:0] REG_ITERATION_MAX = 8'h05;

  localparam logic [31:0] STATUS_BIST_BUSY = 32'h1;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h2;
  localparam logic [31:0] STATUS_QUIET = 32'h8;

  realtime period = 0.94;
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

  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // partition
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [3:0]   scan_out;
  logic [63:0]  cam_data = '0;
  logic [7:0]   cam_frame = '0;
  logic         cam_last = 1'b0;
  logic         cam_valid = 1'b0;
  logic         cam_ready;
  logic         dl_valid = 1'b0;
  logic [9:0]   dl_addr = '0;
  logic [127:0] dl_data = '0;
  logic         ul_valid;
  logic         ul_last;
  logic [63:0]  ul_data;
  logic [7:0]   ring_in = '0;
  logic [7:0]   ring_out;

  trk_cam dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .cam_data   (cam_data),
    .cam_frame  (cam_frame),
    .cam_last   (cam_last),
    .cam_valid  (cam_valid),
    .cam_ready  (cam_ready),
    .dl_valid   (dl_valid),
    .dl_addr    (dl_addr),
    .dl_data    (dl_data),
    .ul_valid   (ul_valid),
    .ul_last    (ul_last),
    .ul_data    (ul_data),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // feature stream, one beat a cycle while ready
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  frame;
    logic        last;
  } beat_t;

  beat_t stream [$];

  always @(posedge core_clk) begin
    if (cam_valid && cam_ready) begin
      void'(stream.pop_front());
    end
    if (stream.size() > 0) begin
      cam_valid <= 1'b1;
      cam_data <= stream[0].data;
      cam_frame <= stream[0].frame;
      cam_last <= stream[0].last;
    end else begin
      cam_valid <= 1'b0;
    end
  end

  task automatic queue_beat(input logic [63:0] data, input logic [7:0] frame, input logic last);
    beat_t beat;
    beat.data = data;
    beat.frame = frame;
    beat.last = last;
    stream.push_back(beat);
  endtask

  // downlink, one beat a cycle
  typedef struct packed {
    logic [9:0]   addr;
    logic [127:0] data;
  } command_t;

  command_t downlink [$];

  always @(posedge core_clk) begin
    if (downlink.size() > 0) begin
      command_t command;
      command = downlink.pop_front();
      dl_valid <= 1'b1;
      dl_addr <= command.addr;
      dl_data <= command.data;
    end else begin
      dl_valid <= 1'b0;
    end
  end

  task automatic send(input logic [9:0] addr, input logic [127:0] data = '0);
    command_t command;
    command.addr = addr;
    command.data = data;
    downlink.push_back(command);
  endtask

  // uplink messages
  typedef struct {
    int          beats;
    logic [63:0] first;
  } message_t;

  message_t messages [$];
  message_t current = '{0, 64'd0};

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      current.beats = 0;
    end else if (ul_valid === 1'b1) begin
      if (current.beats == 0) begin
        current.first = ul_data;
      end
      current.beats++;
      if (ul_last) begin
        messages.push_back(current);
        current.beats = 0;
      end
    end
  end

  task automatic expect_message(input int beats, input logic [63:0] first, input string name);
    message_t message;
    int waited;
    waited = 0;
    while (messages.size() == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail_check($sformatf("no %s message", name));
        return;
      end
    end
    message = messages.pop_front();
    if (message.beats != beats || (beats == 1 && message.first !== first)) begin
      fail_check($sformatf("%s message: %0d beats, first %h, expected %0d beats, first %h", name,
                           message.beats, message.first, beats, first));
    end
  endtask

  // ring, one node
  logic [7:0]  ring_queue [$];
  logic [7:0]  answer [$];
  logic [31:0] results [$];

  always @(posedge ring_clk) begin
    ring_in <= ring_queue.size() > 0 ? ring_queue.pop_front() : 8'h00;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      answer.delete();
    end else if (answer.size() > 0 || (ring_out !== 8'h00 && ring_out !== 8'hxx)) begin
      answer.push_back(ring_out);
      if (answer.size() == 6) begin
        if (answer[0] == 8'h10) begin
          results.push_back({answer[5], answer[4], answer[3], answer[2]});
        end
        answer.delete();
      end
    end
  end

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] data);
    int waited;
    ring_queue.push_back(8'h11);
    ring_queue.push_back(addr);
    repeat (5) ring_queue.push_back(8'h00);
    waited = 0;
    while (results.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 40) begin
        fail_check($sformatf("no ring answer for register %h", addr));
        data = 'x;
        return;
      end
    end
    data = results.pop_front();
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] data;
    ring_read(addr, data);
    if (data !== value) begin
      fail_check($sformatf("register %h reads %h, expected %h", addr, data, value));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_read(REG_STATUS, data);
      if ((data & mask) === value) begin
        return;
      end
    end
    fail_check($sformatf("STATUS %h never showed %h under mask %h", data, value, mask));
  endtask

  // The ring side loads BIST_FAIL while its synchronized bist_done is set and the counters while its
  // synchronized quiet is set. A value that it loads must have held for the whole ring_clk period
  // before, or a capture edge could take a mix of old and new bits.
  realtime result_change = 0.0;
  realtime counter_change = 0.0;
  int      result_captures = 0;
  int      counter_captures = 0;

  // changes are sampled between core_clk edges and dated at the edge before
  realtime     core_rise = 0.0;
  logic [7:0]  result_seen;
  logic [79:0] counters_seen;

  always @(posedge core_clk) begin
    core_rise = $realtime;
  end

  always @(negedge core_clk) begin
    if (dut.bist_result !== result_seen) begin
      result_seen = dut.bist_result;
      result_change = core_rise;
    end
    if ({dut.samples, dut.sample_cycles, dut.iteration_max} !== counters_seen) begin
      counters_seen = {dut.samples, dut.sample_cycles, dut.iteration_max};
      counter_change = core_rise;
    end
  end

  always @(posedge ring_clk) begin
    if (dut.u_registers.rst_n === 1'b1) begin
      if (dut.u_registers.bist_done === 1'b1) begin
        result_captures++;
        if ($realtime - result_change < RING_PERIOD) begin
          fail_check($sformatf("BIST_FAIL captured %0.3f ns after its core value changed to %h",
                               $realtime - result_change, dut.bist_result));
        end
      end
      if (dut.u_registers.quiet === 1'b1) begin
        counter_captures++;
        if ($realtime - counter_change < RING_PERIOD) begin
          fail_check($sformatf("counters captured %0.3f ns after their core values changed to %0d %0d %0d",
                               $realtime - counter_change, dut.samples, dut.sample_cycles, dut.iteration_max));
        end
      end
    end
  end

  task automatic reset_core(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] value;

    // resets
    repeat (12) @(negedge core_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_status(32'hF, STATUS_QUIET);

    // one frame and one sampling phase, so that the counters hold values
    $display("sampling phase");
    queue_beat(64'd0, 8'h00, 1'b1);
    for (int index = 0; index < BEATS; index++) begin
      queue_beat({$urandom, $urandom}, 8'h21, index == BEATS - 1);
    end
    expect_message(1, {4'h1, 52'd0, 8'h21}, "held frame");
    for (int index = 0; index < ROWS; index++) begin
      send(10'(index), {$urandom, $urandom, $urandom, $urandom});
    end
    for (int beat = 0; beat < 3; beat++) begin
      send(ADDR_WARP + 10'(beat), {$urandom, $urandom, $urandom, $urandom});
    end
    send(ADDR_START, 128'd512);
    expect_message(7, 64'd0, "gradient");
    wait_status(STATUS_QUIET, STATUS_QUIET);
    expect_register(REG_SAMPLES, 32'd512);
    ring_read(REG_SAMPLE_CYCLES, value);
    if (value < 32'd512) begin
      fail_check($sformatf("SAMPLE_CYCLES %0d after 512 samples", value));
    end

    // BIST with a failing row bank
    $display("bist with a fault in row bank 1");
    send(ADDR_BIST);
    expect_message(1, {4'h4, 52'd0, 8'h80}, "bist result");
    wait_status(STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_DONE);
    expect_register(REG_BIST_FAIL, 32'h80);

    // core reset alone at its minimum length, the ring kept running
    $display("core reset alone");
    reset_core(8);
    repeat (4) @(posedge ring_clk);
    wait_status(STATUS_QUIET, STATUS_QUIET);
    expect_register(REG_BIST_FAIL, 32'h80);
    expect_register(REG_SAMPLES, 32'd0);
    expect_register(REG_SAMPLE_CYCLES, 32'd0);
    expect_register(REG_ITERATION_MAX, 32'd0);
    expect_register(REG_STATUS, STATUS_QUIET);

    if (result_captures == 0 || counter_captures == 0) begin
      fail_check($sformatf("no captures seen: %0d of BIST_FAIL, %0d of the counters", result_captures,
                           counter_captures));
    end
    $display("captures checked: %0d of BIST_FAIL, %0d of the counters", result_captures, counter_captures);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL, %0d errors", errors);
    end
  end

  initial begin
    #2ms;
    $fatal(1, "BENCH FAIL, time limit");
  end

endmodule
