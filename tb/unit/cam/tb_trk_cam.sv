module tb_trk_cam;

  parameter int LANES = 1;

  localparam int BEATS = 3000;
  localparam int ROWS = 512;
  localparam int MESSAGES = 7;
  localparam int TIMEOUT = 20000;

  localparam logic [9:0] ADDR_WARP = 10'h200;
  localparam logic [9:0] ADDR_START = 10'h203;
  localparam logic [9:0] ADDR_RELEASE = 10'h204;
  localparam logic [9:0] ADDR_BIST = 10'h205;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_BIST_FAIL = 8'h02;
  localparam logic [7:0] REG_SAMPLES = 8'h03;
  localparam logic [7:0] REG_SAMPLE_CYCLES = 8'h04;
  localparam logic [7:0] REG_ITERATION_MAX = 8'h05;

  localparam logic [31:0] STATUS_BIST_BUSY = 32'h1;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h2;
  localparam logic [31:0] STATUS_DROPPED = 32'h4;
  localparam logic [31:0] STATUS_QUIET = 32'h8;

  // clocks, 940 ps core and 10 ns ring
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.47 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  int unsigned cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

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

  trk_cam #(
    .LANES (LANES)
  ) dut (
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

  logic [2:0] core_reset_seen = '0;

  // errors
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0d ns cycle %0d: %s", $time, cycle, text);
    if (errors > 20) begin
      $fatal(1, "BENCH FAIL, too many errors");
    end
  endtask

  // vectors of the reference model
  logic [63:0]  frame_a [BEATS];
  logic [63:0]  frame_b [BEATS];
  logic [127:0] rows [ROWS];
  logic [127:0] warp_near [3];
  logic [127:0] warp_far [3];
  logic [63:0]  expected [7 * MESSAGES];

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit_cam/vectors";
    end
    $readmemh({folder, "/frame_a.hex"}, frame_a);
    $readmemh({folder, "/frame_b.hex"}, frame_b);
    $readmemh({folder, "/rows.hex"}, rows);
    $readmemh({folder, "/warp_near.hex"}, warp_near);
    $readmemh({folder, "/warp_far.hex"}, warp_far);
    $readmemh({folder, "/expect.hex"}, expected);
  end

  // feature stream source
  // Beats leave in order. Valid may pause between beats and never falls before a transfer.
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  frame;
    logic        last;
    logic [7:0]  pause;
  } beat_t;

  beat_t       stream_queue [$];
  int          gap_percent = 0;
  int          pause_left = 0;
  bit          head_paused = 1'b0;

  always @(posedge core_clk) begin
    logic taken;
    taken = cam_valid && cam_ready;
    if (taken) begin
      void'(stream_queue.pop_front());
      head_paused = 1'b0;
    end
    if (cam_valid && !taken) begin
      cam_valid <= 1'b1;
    end else if (pause_left > 0) begin
      pause_left--;
      cam_valid <= 1'b0;
    end else if (stream_queue.size() > 0 && stream_queue[0].pause != 8'd0 && !head_paused) begin
      head_paused = 1'b1;
      pause_left = int'(stream_queue[0].pause) - 1;
      cam_valid <= 1'b0;
    end else if (stream_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
      cam_valid <= 1'b1;
      cam_data <= stream_queue[0].data;
      cam_frame <= stream_queue[0].frame;
      cam_last <= stream_queue[0].last;
    end else begin
      cam_valid <= 1'b0;
    end
  end

  task automatic queue_beat(input logic [63:0] data, input logic [7:0] frame, input logic last,
                            input int pause = 0);
    beat_t beat;
    beat.data = data;
    beat.frame = frame;
    beat.last = last;
    beat.pause = 8'(pause);
    stream_queue.push_back(beat);
  endtask

  // a whole frame, with the frame number on the last beat and others elsewhere
  task automatic queue_frame(input bit use_b, input logic [7:0] frame, input int first = 0,
                             input int end_pause = 0);
    for (int index = first; index < BEATS; index++) begin
      logic [63:0] data;
      data = use_b ? frame_b[index] : frame_a[index];
      queue_beat(data, index == BEATS - 1 ? frame : frame ^ 8'(index), index == BEATS - 1,
                 index == BEATS - 1 ? end_pause : 0);
    end
  endtask

  task automatic wait_stream_empty();
    int waited;
    waited = 0;
    while (stream_queue.size() > 0 || cam_valid) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4 * BEATS + TIMEOUT) begin
        fail($sformatf("stream stuck with %0d beats left", stream_queue.size()));
        return;
      end
    end
  endtask

  // downlink source, one beat a cycle
  typedef struct packed {
    logic [9:0]   addr;
    logic [127:0] data;
  } command_t;

  command_t    downlink_queue [$];
  int unsigned start_cycles [$];

  always @(posedge core_clk) begin
    if (downlink_queue.size() > 0) begin
      command_t command;
      command = downlink_queue.pop_front();
      dl_valid <= 1'b1;
      dl_addr <= command.addr;
      dl_data <= command.data;
      if (command.addr == ADDR_START) begin
        start_cycles.push_back(cycle);
      end
    end else begin
      dl_valid <= 1'b0;
      dl_addr <= 10'h3FF;
      dl_data <= {4{32'hDEADBEEF}};
    end
  end

  task automatic send(input logic [9:0] addr, input logic [127:0] data = '0);
    command_t command;
    command.addr = addr;
    command.data = data;
    downlink_queue.push_back(command);
  endtask

  task automatic send_rows();
    for (int index = 0; index < ROWS; index++) begin
      send(10'(index), rows[index]);
    end
  endtask

  task automatic send_warp(input bit far);
    for (int beat = 0; beat < 3; beat++) begin
      send(ADDR_WARP + 10'(beat), far ? warp_far[beat] : warp_near[beat]);
    end
  endtask

  task automatic wait_downlink_empty();
    while (downlink_queue.size() > 0) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
  endtask

  // uplink monitor
  typedef struct {
    int          beats;
    logic [63:0] data [7];
  } message_t;

  message_t    messages [$];
  message_t    current;

  initial begin
    current.beats = 0;
  end

  // beats from before the reset took hold are not messages
  always @(posedge core_clk) begin
    if (core_reset_seen != 3'b000) begin
      current.beats = 0;
    end else if (ul_valid === 1'b1) begin
      if (current.beats == 7) begin
        fail("uplink message longer than seven beats");
      end else begin
        current.data[current.beats] = ul_data;
        current.beats++;
      end
      if ($isunknown(ul_data)) begin
        fail("unknown uplink data");
      end
      if (ul_last) begin
        messages.push_back(current);
        current.beats = 0;
      end
    end
  end

  task automatic next_message(output message_t message);
    int waited;
    waited = 0;
    while (messages.size() == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail("no uplink message");
        message.beats = 0;
        return;
      end
    end
    message = messages.pop_front();
  endtask

  task automatic expect_held(input logic [7:0] frame);
    message_t message;
    next_message(message);
    if (message.beats != 1 || message.data[0] !== {4'h1, 52'd0, frame}) begin
      fail($sformatf("frame held: got %0d beats, %h, expected frame %h", message.beats,
                     message.data[0], frame));
    end
  endtask

  task automatic expect_bist(input logic [7:0] failing);
    message_t message;
    next_message(message);
    if (message.beats != 1 || message.data[0] !== {4'h4, 52'd0, failing}) begin
      fail($sformatf("bist result: got %0d beats, %h, expected %h", message.beats,
                     message.data[0], failing));
    end
  endtask

  task automatic expect_gradient(input int index);
    message_t message;
    next_message(message);
    if (message.beats != 7) begin
      fail($sformatf("gradient %0d: %0d beats", index, message.beats));
      return;
    end
    for (int beat = 0; beat < 7; beat++) begin
      if (message.data[beat] !== expected[7 * index + beat]) begin
        fail($sformatf("gradient %0d beat %0d: got %h, expected %h", index, beat,
                       message.data[beat], expected[7 * index + beat]));
      end
    end
  endtask

  task automatic expect_silence(input int cycles);
    repeat (cycles) @(posedge core_clk);
    if (messages.size() != 0 || current.beats != 0) begin
      fail($sformatf("unexpected uplink message, first beat %h", messages[0].data[0]));
      messages.delete();
    end
  endtask

  // ring: one node, so a packet with hop count 1 is acted on here
  logic [7:0] ring_queue [$];
  logic [7:0] ring_packet [$];
  logic [31:0] ring_results [$];
  int          ring_position = 0;
  logic [7:0]  ring_header;

  always @(posedge ring_clk) begin
    if (ring_queue.size() > 0) begin
      ring_in <= ring_queue.pop_front();
    end else begin
      ring_in <= 8'h00;
    end
  end

  // returned packets, those acted on have a hop count of 0
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_position <= 0;
      ring_packet.delete();
    end else if (ring_position == 0) begin
      if (ring_out !== 8'h00 && ring_out !== 8'hxx) begin
        ring_header <= ring_out;
        ring_position <= 1;
      end
    end else begin
      ring_packet.push_back(ring_out);
      if (ring_position == 5) begin
        ring_position <= 0;
        if (ring_header == 8'h10) begin
          ring_results.push_back({ring_out, ring_packet[3], ring_packet[2], ring_packet[1]});
        end
        ring_packet.delete();
      end else begin
        ring_position <= ring_position + 1;
      end
    end
  end

  task automatic ring_send(input logic [3:0] op, input logic [7:0] addr, input logic [31:0] data);
    ring_queue.push_back({op, 4'd1});
    ring_queue.push_back(addr);
    for (int index = 0; index < 4; index++) begin
      ring_queue.push_back(data[8 * index +: 8]);
    end
    ring_queue.push_back(8'h00);
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] data);
    int waited;
    ring_send(4'h1, addr, 32'd0);
    waited = 0;
    while (ring_results.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 40) begin
        fail($sformatf("no ring answer for register %h", addr));
        data = 'x;
        return;
      end
    end
    data = ring_results.pop_front();
    @(posedge core_clk);
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] value,
                                 input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    ring_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %h: got %h, expected %h under mask %h", addr, data, value, mask));
    end
  endtask

  // status waits through the synchronizers
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_read(REG_STATUS, data);
      if ((data & mask) === value) begin
        return;
      end
    end
    fail($sformatf("status %h never showed %h under mask %h", data, value, mask));
  endtask

  // ports closed in reset and unknown-free afterwards
  // outputs are low from the second edge at which the reset input is seen low

  always @(posedge core_clk) begin
    core_reset_seen <= {core_reset_seen[1:0], !core_rst_n};
    if (core_reset_seen[1] && (cam_ready !== 1'b0 || ul_valid !== 1'b0)) begin
      fail("ready or uplink valid during core reset");
    end
    if (cycle > 4 && core_reset_seen == 3'b000 && $isunknown({cam_ready, ul_valid, ul_last, scan_out})) begin
      fail("unknown control output after reset");
    end
  end

  int unsigned ring_cycles = 0;

  always @(posedge ring_clk) begin
    ring_cycles <= ring_cycles + 1;
    if (ring_cycles > 4 && $isunknown(ring_out)) begin
      fail("unknown ring output");
    end
  end

  // ready stays low while a frame is held or under test
  bit ready_low = 1'b0;
  int ready_cycles = 0;

  always @(posedge core_clk) begin
    if (!ready_low) begin
      ready_cycles <= 0;
    end else if (cam_ready !== 1'b0) begin
      ready_cycles <= ready_cycles + 1;
    end
  end

  // the stream may open again a few cycles before the message that ends a test arrives
  task automatic open_stream(input int allowed = 0);
    if (ready_cycles > allowed) begin
      fail($sformatf("ready high for %0d cycles while a frame was held or under test", ready_cycles));
    end
    ready_low = 1'b0;
  endtask

  // row writes that met a row read of the sampler
  int unsigned row_stalls = 0;

  always @(posedge core_clk) begin
    if ((dut.row_stall & dut.row_ce) != 2'd0) begin
      row_stalls <= row_stalls + 1;
    end
  end

  // checks
  task automatic reset_core(input int cycles);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic check_iteration(input int index, input int count, input bit far);
    send_warp(far);
    send(ADDR_START, 128'(count));
    expect_gradient(index);
  endtask

  int unsigned interval_max;
  logic [31:0] value;

  initial begin
    int unsigned release_cycle;
    int unsigned ready_cycle;
    int unsigned lane_cycles;

    // reset, with a beat offered from the first cycle after it ends; the partition registers its
    // reset and its ready once each, so ready is high in the third cycle after the reset input rises
    repeat (12) @(posedge core_clk);
    ring_rst_n <= 1'b1;
    queue_beat(64'h0123, 8'h00, 1'b0);
    core_rst_n <= 1'b1;
    release_cycle = cycle;
    while (cam_ready !== 1'b1) begin
      @(posedge core_clk);
    end
    ready_cycle = cycle;
    if (ready_cycle - release_cycle > 3) begin
      fail($sformatf("ready rose %0d cycles after the reset", ready_cycle - release_cycle));
    end

    // identity and reset status
    expect_register(REG_ID, 32'h54524300 + LANES);
    wait_status(32'hF, STATUS_QUIET);
    expect_register(REG_SAMPLES, 32'd0);
    expect_register(REG_SAMPLE_CYCLES, 32'd0);
    expect_register(REG_ITERATION_MAX, 32'd0);
    expect_register(8'h06, 32'd0);
    expect_register(8'hFF, 32'd0);

    // discard through the first last after reset, then a short and a long frame
    $display("stream: discard, short and long frames");
    for (int index = 0; index < 6; index++) begin
      queue_beat(64'(index), 8'h00, index == 5);
    end
    gap_percent = 20;
    for (int index = 0; index < 1000; index++) begin
      queue_beat(frame_a[index], 8'h11, index == 999);
    end
    wait_stream_empty();
    expect_silence(20);
    wait_status(STATUS_DROPPED, STATUS_DROPPED);
    for (int index = 0; index < BEATS + 20; index++) begin
      queue_beat(frame_b[index % BEATS], 8'h22, index == BEATS + 19);
    end
    wait_stream_empty();
    expect_silence(20);

    // good frame, with a pause before its last beat and the next frame waiting behind it
    $display("stream: frame a held");
    gap_percent = 0;
    queue_frame(1'b0, 8'h5A, 0, 40);
    queue_frame(1'b1, 8'h5B);
    expect_held(8'h5A);
    ready_low = 1'b1;

    // rows, warp and the first iteration, with row rewrites, a warp and starts that must not land
    $display("sampling: frame a");
    start_cycles.delete();
    send_rows();
    send_warp(1'b0);
    send(ADDR_START, 128'd512);
    repeat (5) begin
      send(ADDR_START, 128'd7);
    end
    send_warp(1'b1);
    for (int index = 0; index < ROWS; index += 2) begin
      send(10'(index), rows[index]);
    end
    while (downlink_queue.size() > 100) begin
      @(posedge core_clk);
    end
    expect_register(REG_SAMPLES, 32'd0);
    expect_register(REG_STATUS, 32'd0, STATUS_QUIET);
    expect_gradient(0);
    if (row_stalls == 0) begin
      fail("no row write met a row read");
    end
    $display("row reads stalled by row writes: %0d", row_stalls);
    send(ADDR_START, 128'd512);
    expect_gradient(1);
    send(ADDR_START, 128'd0);
    expect_gradient(2);
    check_iteration(3, 200, 1'b1);
    expect_silence(100);

    // counters of the four phases; the first row read follows its start at a fixed delay and the
    // phase without pixels reads no row
    interval_max = start_cycles[6] - start_cycles[0];
    if (start_cycles[8] - start_cycles[6] > interval_max) begin
      interval_max = start_cycles[8] - start_cycles[6];
    end
    wait_status(STATUS_QUIET, STATUS_QUIET);
    expect_register(REG_SAMPLES, 32'd1224);
    ring_read(REG_SAMPLE_CYCLES, value);
    lane_cycles = value;
    if (value < 1224 / LANES || value > 2 * 1224) begin
      fail($sformatf("SAMPLE_CYCLES %0d out of range", value));
    end
    $display("FIGURE lane_rate %0.3f", 1224.0 / (LANES * real'(lane_cycles)));
    expect_register(REG_ITERATION_MAX, interval_max);
    $display("iteration interval %0d cycles", interval_max);

    // release, then the waiting frame loads with its first beat kept from before
    $display("stream: frame b after release");
    open_stream();
    gap_percent = 10;
    send(ADDR_RELEASE);
    expect_held(8'h5B);
    ready_low = 1'b1;
    check_iteration(4, 300, 1'b1);
    check_iteration(5, 1, 1'b0);

    // memory test with one failing bank and commands refused while it runs
    $display("bist: fault in feature bank 3");
    send(ADDR_BIST);
    wait_downlink_empty();
    repeat (300) @(posedge core_clk);
    dut.u_feature_bank3.u_ram.mem[200] = {128{1'b1}};
    send(ADDR_START, 128'd10);
    send(ADDR_RELEASE);
    send(ADDR_BIST);
    wait_status(STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_BUSY);
    expect_bist(8'h08);
    open_stream(3);
    wait_status(STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_DONE);
    expect_register(REG_BIST_FAIL, 32'h08);

    // a clean test while beats wait, then a discard through the next last
    $display("bist: clean");
    send(ADDR_BIST);
    wait_downlink_empty();
    repeat (3) @(posedge core_clk);
    ready_low = 1'b1;
    queue_frame(1'b0, 8'h60, 2000);
    expect_bist(8'h00);
    open_stream(3);
    wait_status(STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_DONE);
    expect_register(REG_BIST_FAIL, 32'h00);
    queue_frame(1'b0, 8'h61);
    expect_held(8'h61);
    ready_low = 1'b1;
    send_rows();
    check_iteration(6, 512, 1'b0);

    // core reset in the middle of a frame
    $display("reset: core in mid-frame");
    open_stream();
    send(ADDR_RELEASE);
    queue_frame(1'b0, 8'h70);
    while (stream_queue.size() > 1500) begin
      @(posedge core_clk);
    end
    reset_core(8);
    wait_status(32'hF, STATUS_QUIET);
    expect_register(REG_SAMPLES, 32'd0);
    expect_register(REG_SAMPLE_CYCLES, 32'd0);
    expect_register(REG_ITERATION_MAX, 32'd0);
    expect_register(REG_BIST_FAIL, 32'h00);
    wait_stream_empty();
    expect_silence(20);
    queue_frame(1'b0, 8'h71);
    expect_held(8'h71);
    ready_low = 1'b1;
    send_rows();
    send_warp(1'b0);
    send(ADDR_START, 128'd512);

    // ring reset alone while the partition samples, a packet cut by it, and a read in the first
    // cycle after it
    $display("reset: ring while sampling");
    wait_downlink_empty();
    repeat (50) @(posedge core_clk);
    ring_send(4'h1, REG_ID, 32'd0);
    repeat (2) @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_queue.delete();
    ring_results.delete();
    @(negedge ring_clk);
    expect_register(REG_ID, 32'h54524300 + LANES);
    expect_gradient(6);

    // writes are ignored
    ring_send(4'h2, REG_ID, 32'h12345678);
    ring_send(4'h2, REG_SAMPLES, 32'h12345678);
    expect_register(REG_ID, 32'h54524300 + LANES);
    wait_status(32'hF, STATUS_QUIET);
    expect_register(REG_SAMPLES, 32'd512);

    // both resets together in the middle of a frame
    $display("reset: core and ring in mid-frame");
    open_stream();
    send(ADDR_RELEASE);
    queue_frame(1'b1, 8'h80);
    while (stream_queue.size() > 2200) begin
      @(posedge core_clk);
    end
    fork
      reset_core(8);
      begin
        @(posedge ring_clk);
        ring_rst_n <= 1'b0;
        repeat (4) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        @(negedge ring_clk);
      end
    join
    expect_register(REG_ID, 32'h54524300 + LANES);
    wait_status(32'hF, STATUS_QUIET);
    expect_register(REG_SAMPLES, 32'd0);
    wait_stream_empty();
    expect_silence(20);
    queue_frame(1'b1, 8'h81);
    expect_held(8'h81);
    ready_low = 1'b1;
    send_rows();
    check_iteration(5, 1, 1'b0);
    check_iteration(4, 300, 1'b1);

    expect_silence(100);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL, %0d errors", errors);
    end
  end

  initial begin
    #5ms;
    $fatal(1, "BENCH FAIL, time limit");
  end

endmodule
