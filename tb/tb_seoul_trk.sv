module tb_seoul_trk;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 3000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_LATENCY = 7;
  localparam int RESET_ENTRY_EDGE = 3;
  localparam int REC_READY_CYCLE = 3;
  localparam int CAM_READY_CYCLE = 4;
  localparam int SWITCH_CYCLES_PER_RECORD = 12;
  localparam real RING_PERIOD = 10.0;
  localparam int MAX_ERRORS = 20;
  localparam int RECORD_LINES = 8192;
  localparam int EXPECT_LINES = 256;
  localparam int STATUS_LINES = 256;

  localparam logic [31:0] TOP_ID = 32'h54524B54;
  localparam logic [31:0] CAM_ID = 32'h54524300;

  localparam int NODE_TOP = 1;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ITERATIONS = 8'h03;
  localparam logic [7:0] REG_HUBER = 8'h04;
  localparam logic [7:0] REG_DAMPING = 8'h05;
  localparam logic [7:0] REG_PIVOT_FLOOR = 8'h06;
  localparam logic [7:0] REG_JAC_SHIFT = 8'h07;
  localparam logic [7:0] REG_FRAMES = 8'h08;
  localparam logic [7:0] REG_COST = 8'h09;
  localparam logic [7:0] REG_COUNT = 8'h0A;
  localparam logic [7:0] REG_BIST_FAIL = 8'h0B;
  localparam logic [7:0] REG_UPDATE_MAX = 8'h0C;

  localparam logic [7:0] CAM_REG_ID = 8'h00;
  localparam logic [7:0] CAM_REG_STATUS = 8'h01;
  localparam logic [7:0] CAM_REG_BIST_FAIL = 8'h02;
  localparam logic [7:0] CAM_REG_SAMPLES = 8'h03;
  localparam logic [7:0] CAM_REG_SAMPLE_CYCLES = 8'h04;
  localparam logic [7:0] CAM_REG_ITERATION_MAX = 8'h05;

  localparam int STOPPED = 0;
  localparam int KEYFRAME_ACTIVE = 1;
  localparam int DEGENERATE = 2;
  localparam int BIST_BUSY = 3;
  localparam int BIST_DONE = 4;
  localparam int BIST_FAILED = 5;
  localparam int KEYFRAME_REJECTED = 6;
  localparam int FRAME_REALIGNED = 7;

  localparam int CAM_BIST_BUSY = 0;
  localparam int CAM_BIST_DONE = 1;
  localparam int CAM_FRAME_DROPPED = 2;
  localparam int CAM_QUIET = 3;

  localparam int PACKET_PENDING = 0;
  localparam int PACKET_CLEAN = 1;
  localparam int PACKET_HELD = 2;
  localparam int PACKET_CUT = 3;

  localparam int WRITE_ACCEPTED = 0;
  localparam int WRITE_REFUSED = 1;
  localparam int WRITE_UNKNOWN = 2;

  localparam int POSE_READY_HIGH = 0;
  localparam int POSE_READY_RANDOM = 1;
  localparam int POSE_READY_LOW = 2;

  // ports
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [63:0] cam_data [4];
  logic [7:0] cam_frame [4];
  logic [3:0] cam_last;
  logic [3:0] cam_valid;
  wire [3:0] cam_ready;
  logic [77:0] rec_data;
  logic [1:0] rec_cam;
  logic rec_head;
  logic rec_last;
  logic rec_valid;
  wire rec_ready;
  wire [191:0] pose_data;
  wire [7:0] pose_tag;
  wire pose_valid;
  logic pose_ready;
  logic [7:0] ring_in;
  wire [7:0] ring_out;
  logic scan_en;
  logic [18:0] scan_in;
  wire [18:0] scan_out;

  seoul_trk dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .cam0_data(cam_data[0]),
    .cam0_frame(cam_frame[0]),
    .cam0_last(cam_last[0]),
    .cam0_valid(cam_valid[0]),
    .cam0_ready(cam_ready[0]),
    .cam1_data(cam_data[1]),
    .cam1_frame(cam_frame[1]),
    .cam1_last(cam_last[1]),
    .cam1_valid(cam_valid[1]),
    .cam1_ready(cam_ready[1]),
    .cam2_data(cam_data[2]),
    .cam2_frame(cam_frame[2]),
    .cam2_last(cam_last[2]),
    .cam2_valid(cam_valid[2]),
    .cam2_ready(cam_ready[2]),
    .cam3_data(cam_data[3]),
    .cam3_frame(cam_frame[3]),
    .cam3_last(cam_last[3]),
    .cam3_valid(cam_valid[3]),
    .cam3_ready(cam_ready[3]),
    .rec_data(rec_data),
    .rec_cam(rec_cam),
    .rec_head(rec_head),
    .rec_last(rec_last),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .pose_data(pose_data),
    .pose_tag(pose_tag),
    .pose_valid(pose_valid),
    .pose_ready(pose_ready),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test;
  string cases;
  string case_dir;
  int seed;
  int errors = 0;
  real core_period;
  real watchdog_ns;
  int stream_gap_percent;
  int pose_ready_mode;
  int pose_ready_percent;
  logic [31:0] rng;

  function automatic logic [31:0] random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic string port_values();
    return $sformatf("cam_valid=%b cam_ready=%b rec_valid=%b rec_ready=%b pose_valid=%b pose_ready=%b core_rst_n=%b ring_rst_n=%b",
                     cam_valid, cam_ready, rec_valid, rec_ready, pose_valid, pose_ready, core_rst_n, ring_rst_n);
  endfunction

  // start state
  // start_noise is never written, so it keeps the value that the simulator's start gave it.
  logic [63:0] start_noise;

  function automatic logic [63:0] output_fold();
    logic [255:0] outputs;
    logic [63:0] fold;
    outputs = {23'h0, scan_out, ring_out, pose_valid, pose_tag, pose_data, rec_ready, cam_ready};
    fold = 64'h0;
    for (int w = 0; w < 4; w++) begin
      fold ^= outputs[64 * w +: 64];
    end
    return fold;
  endfunction

  // Printed before either reset is first asserted, so that the line names the start state. The simulator's seed
  // is not shown, because reading it takes a call out of SystemVerilog. It stands on the run's command line.
  function automatic void report_start();
    logic [63:0] outputs;
    outputs = output_fold();
    $display("start: tag 0x%016h, outputs 0x%016h, bench seed %0d", start_noise ^ outputs, outputs, seed);
  endfunction

  // verdict
  int core_cycle;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    end
    $finish;
  endtask

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL at %0.2f ns, core cycle %0d, test %s: %s", $realtime, core_cycle, test, what);
  endfunction

  always @(errors) begin
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in test %s, run stopped", errors, test);
      $finish;
    end
  end

  // clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.94;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // the ring clock phase follows the seed, so runs see different crossings
  initial begin
    int phase_seed;
    ring_clk = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    #(0.37 + 0.61 * (phase_seed % 13));
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    watchdog_ns = 200000.0;
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns, %s", test, watchdog_ns, port_values()));
        finish_run();
      end
    end
  end

  // pose sink
  always @(negedge core_clk) begin
    case (pose_ready_mode)
      POSE_READY_LOW: pose_ready <= 1'b0;
      POSE_READY_RANDOM: pose_ready <= chance(pose_ready_percent);
      default: pose_ready <= 1'b1;
    endcase
  end

  // keyframe bookkeeping
  int keyframe_records [256][4];
  bit keyframe_known [256];
  bit keyframe_ambiguous [256];

  // expected poses and their accounting
  logic [199:0] pose_expect [$];
  int poses_taken;
  int poses_since_reset;
  logic [7:0] last_pose_tag;
  int iterations_shadow;
  longint samples_expected [4];
  bit samples_known;
  int interval_floor [4];

  // core domain monitor
  bit armed;
  int reset_edges;
  int release_edges;
  bit reset_settled;
  bit reset_reported;
  logic [5:0] prev_level;
  logic [5:0] prev_fire;
  logic [3:0] cam_fire;
  bit rec_fire;
  bit pose_fire;
  logic [3:0] prev_cam_valid;
  logic [3:0] prev_cam_ready;
  logic [63:0] prev_cam_data [4];
  logic [7:0] prev_cam_frame [4];
  logic [3:0] prev_cam_last;
  logic prev_rec_valid;
  logic prev_rec_ready;
  logic [81:0] prev_rec_beat;
  logic prev_pose_valid;
  logic prev_pose_ready;
  logic [199:0] prev_pose;
  int cam_beat_count [4];
  int cam_lasts_since_reset [4];
  logic [3:0] cam_trackable;
  realtime edge_time;
  realtime prev_edge_time;
  realtime cam_ready_fall_time [4];
  int cam_ready_fall_cycle [4];
  int switch_reads;
  bit rec_switch_pending;
  bit rec_switch_seen_low;
  int power_from_cycle;
  int power_to_cycle;
  int power_misses;
  int hold_ready_from;
  int hold_ready_to;

  function automatic string pose_fields(logic [199:0] pose);
    string text;
    text = $sformatf("tag %02h", pose[199:192]);
    for (int e = 0; e < 12; e++) begin
      text = {text, $sformatf(" %04h", pose[16 * e +: 16])};
    end
    return text;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic void take_pose(logic [199:0] pose);
    logic [199:0] want;
    int tag;
    poses_taken++;
    poses_since_reset++;
    last_pose_tag = pose[199:192];
    tag = pose[199:192];
    if (pose_expect.size() == 0) begin
      fail($sformatf("pose %0d was not expected: %s", poses_taken, pose_fields(pose)));
    end
    else begin
      want = pose_expect.pop_front();
      if (pose !== want) begin
        fail($sformatf("pose %0d differs from the model\n    got  %s\n    want %s", poses_taken, pose_fields(pose), pose_fields(want)));
      end
    end
    if (keyframe_known[tag] && !keyframe_ambiguous[tag]) begin
      for (int c = 0; c < 4; c++) begin
        samples_expected[c] += longint'(keyframe_records[tag][c]) * iterations_shadow;
        if (iterations_shadow > 1 && keyframe_records[tag][c] > 0) begin
          interval_floor[c] = max_int(interval_floor[c], (keyframe_records[tag][c] + lanes - 1) / lanes);
        end
      end
    end
    else begin
      samples_known = 0;
    end
  endfunction

  // level p is cam_ready[p] for p below 4, rec_ready for 4 and pose_valid for 5
  function automatic string level_name(int p);
    if (p < 4) begin
      return $sformatf("cam%0d_ready", p);
    end
    if (p == 4) begin
      return "rec_ready";
    end
    return "pose_valid";
  endfunction

  // the release edge at which a level is first sampled high again
  function automatic int open_edge(int p);
    return (p == 4) ? REC_READY_CYCLE + 1 : CAM_READY_CYCLE + 1;
  endfunction

  always @(posedge core_clk) begin
    bit core_reset;
    logic [4:0] readies;
    logic [5:0] level;
    logic [5:0] closed;
    core_reset = (core_rst_n !== 1'b1);
    core_cycle++;
    prev_edge_time = edge_time;
    edge_time = $realtime;
    readies = {rec_ready, cam_ready};
    level = {pose_valid, rec_ready, cam_ready};

    // reset edge k is the kth rising edge of core_clk that samples core_rst_n low, release edge k the kth that samples it high after them
    if (core_reset) begin
      reset_edges++;
      release_edges = 0;
    end
    else if (reset_edges > 0) begin
      release_edges = (reset_edges >= RESET_ENTRY_EDGE) ? 1 : 0;
      reset_edges = 0;
    end
    else if (release_edges > 0) begin
      release_edges = (release_edges > CAM_READY_CYCLE) ? 0 : release_edges + 1;
    end

    // an edge samples the level set at the edge before it, so a level that falls at reset edge 3 reads low from reset edge 4,
    // and one that rises in cycle n after the release reads high from release edge n + 1
    for (int p = 0; p < 6; p++) begin
      closed[p] = (core_reset && reset_edges > RESET_ENTRY_EDGE) || (release_edges > 0 && release_edges < open_edge(p));
    end

    // the start state is random until the first reset has acted, so nothing is judged or taken before it
    if (core_reset && reset_edges > RESET_ENTRY_EDGE) begin
      armed = 1'b1;
    end

    cam_fire = 4'b0000;
    rec_fire = 1'b0;
    pose_fire = 1'b0;
    if (armed) begin
      for (int c = 0; c < 4; c++) begin
        cam_fire[c] = !closed[c] && (cam_valid[c] === 1'b1) && (cam_ready[c] === 1'b1);
      end
      rec_fire = !closed[4] && (rec_valid === 1'b1) && (rec_ready === 1'b1);
      pose_fire = !closed[5] && (pose_valid === 1'b1) && (pose_ready === 1'b1);
    end

    if (armed) begin
      // core reset: every ready and pose_valid falls at reset edge 3 and stays low until its cycle after the release
      if (reset_edges == 1) begin
        reset_reported = 1'b0;
      end
      for (int p = 0; p < 6; p++) begin
        if (closed[p] && level[p] !== 1'b0 && !reset_reported) begin
          fail($sformatf("%s reads %b at %s, but falls at reset edge %0d and stays low until cycle %0d after core_rst_n rises: %s",
                         level_name(p), level[p], core_reset ? $sformatf("reset edge %0d", reset_edges) : $sformatf("release edge %0d", release_edges),
                         RESET_ENTRY_EDGE, open_edge(p) - 1, port_values()));
          reset_reported = 1'b1;
        end
      end
      for (int p = 0; p < 5; p++) begin
        if (release_edges == open_edge(p) && level[p] !== 1'b1) begin
          fail($sformatf("%s reads %b at release edge %0d, so it did not rise in cycle %0d after core_rst_n rose: %s",
                         level_name(p), level[p], release_edges, open_edge(p) - 1, port_values()));
        end
      end

      // before reset edge 3 the logic behind the ports is not yet in reset, so a ready falls only after a transfer
      if (core_reset && reset_settled && reset_edges >= 2 && reset_edges <= RESET_ENTRY_EDGE) begin
        for (int p = 0; p < 5; p++) begin
          if (prev_level[p] === 1'b1 && !prev_fire[p] && level[p] !== 1'b1) begin
            fail($sformatf("%s reads %b at reset edge %0d without a transfer before it, so it fell before reset edge %0d: %s",
                           level_name(p), level[p], reset_edges, RESET_ENTRY_EDGE, port_values()));
          end
        end
      end
      if (release_edges == CAM_READY_CYCLE + 1) begin
        reset_settled = 1'b1;
      end
      if (core_reset && reset_edges > RESET_ENTRY_EDGE) begin
        reset_settled = 1'b0;
      end

      // held outputs of the pose port
      if (prev_pose_valid === 1'b1 && prev_pose_ready !== 1'b1 && !closed[5]) begin
        if (pose_valid !== 1'b1) begin
          fail("pose_valid fell before the pose was taken");
        end
        else if ({pose_tag, pose_data} !== prev_pose) begin
          fail($sformatf("pose changed while pose_valid was high and pose_ready low\n    was %s\n    now %s", pose_fields(prev_pose), pose_fields({pose_tag, pose_data})));
        end
      end
      if (pose_valid === 1'b1 && prev_pose_valid !== 1'b1 && !core_reset && cam_trackable != 4'b1111) begin
        fail($sformatf("pose_valid rose before every camera delivered a frame that could be tracked since the core reset (cameras ready to track %b)", cam_trackable));
      end
      if (!core_reset && pose_valid !== 1'b0 && pose_valid !== 1'b1) begin
        fail("pose_valid is unknown");
      end

      // the bench's own drivers keep the handshake rules
      for (int c = 0; c < 4; c++) begin
        if (prev_cam_valid[c] && prev_cam_ready[c] !== 1'b1) begin
          if (!cam_valid[c] || cam_data[c] !== prev_cam_data[c] || cam_last[c] !== prev_cam_last[c] || cam_frame[c] !== prev_cam_frame[c]) begin
            fail($sformatf("camera %0d beat changed before it was taken", c));
          end
        end
      end
      if (prev_rec_valid && prev_rec_ready !== 1'b1) begin
        if (!rec_valid || {rec_head, rec_last, rec_cam, rec_data} !== prev_rec_beat) begin
          fail("record beat changed before it was taken");
        end
      end

      // unknown readies
      if (!core_reset) begin
        for (int i = 0; i < 5; i++) begin
          if (readies[i] !== 1'b0 && readies[i] !== 1'b1) begin
            fail($sformatf("a ready is unknown: %s", port_values()));
          end
        end
      end

      // frames delivered since the reset
      for (int c = 0; c < 4; c++) begin
        if (core_reset) begin
          cam_beat_count[c] = 0;
          cam_lasts_since_reset[c] = 0;
          cam_trackable[c] = 1'b0;
        end
        else if (cam_fire[c]) begin
          if (cam_last[c]) begin
            if (cam_beat_count[c] == BEATS - 1 && cam_lasts_since_reset[c] > 0) begin
              cam_trackable[c] = 1'b1;
            end
            cam_lasts_since_reset[c]++;
            cam_beat_count[c] = 0;
          end
          else begin
            cam_beat_count[c]++;
          end
        end
        if (prev_cam_ready[c] === 1'b1 && cam_ready[c] === 1'b0) begin
          cam_ready_fall_time[c] = prev_edge_time;
          cam_ready_fall_cycle[c] = core_cycle - 1;
        end
      end

      // records and the switch that reads them
      if (rec_fire && rec_last && !rec_head) begin
        rec_switch_pending = 1'b1;
        rec_switch_seen_low = 1'b0;
      end
      else if (rec_switch_pending) begin
        if (rec_ready === 1'b0) begin
          rec_switch_seen_low = 1'b1;
        end
        else if (rec_ready === 1'b1 && rec_switch_seen_low) begin
          rec_switch_pending = 1'b0;
          switch_reads++;
        end
      end
      if (core_reset) begin
        rec_switch_pending = 1'b0;
      end

      // power window of the workload
      if (core_cycle >= power_from_cycle && core_cycle < power_to_cycle && !rec_fire) begin
        power_misses++;
        if (power_misses == 1) begin
          fail($sformatf("the record port took no record at core cycle %0d inside the power window: %s", core_cycle, port_values()));
        end
      end

      // readies held low during BIST
      if (core_cycle >= hold_ready_from && core_cycle < hold_ready_to && readies !== 5'b00000) begin
        fail($sformatf("a ready is high at core cycle %0d while BIST runs: %s", core_cycle, port_values()));
        hold_ready_to = core_cycle;
      end

      if (pose_fire) begin
        take_pose({pose_tag, pose_data});
      end
    end

    prev_cam_valid = cam_valid;
    prev_cam_ready = cam_ready;
    prev_cam_last = cam_last;
    for (int c = 0; c < 4; c++) begin
      prev_cam_data[c] = cam_data[c];
      prev_cam_frame[c] = cam_frame[c];
    end
    prev_rec_valid = rec_valid;
    prev_rec_ready = rec_ready;
    prev_rec_beat = {rec_head, rec_last, rec_cam, rec_data};
    prev_pose_valid = pose_valid;
    prev_pose_ready = pose_ready;
    prev_pose = {pose_tag, pose_data};
    prev_level = level;
    prev_fire = {pose_fire, rec_fire, cam_fire};
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // register ring monitor
  localparam int RING_SLOTS = 64;
  localparam int PACKET_SLOTS = 1024;

  int ring_cycle;
  bit ring_reset_at [RING_SLOTS];
  int ring_packet_at [RING_SLOTS];
  int ring_byte_at [RING_SLOTS];
  int ring_parse_position;
  int ring_parse_packet;
  int ring_parsed;
  int packet_start [PACKET_SLOTS];
  int packet_id [PACKET_SLOTS];
  int packet_result [PACKET_SLOTS];
  logic [7:0] packet_in [PACKET_SLOTS][6];
  logic [7:0] packet_out [PACKET_SLOTS][6];

  function automatic bit ring_reset_during(int first, int last);
    for (int m = first; m <= last; m++) begin
      if (m >= 0 && ring_reset_at[m % RING_SLOTS]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit ring_reset_throughout(int first, int last);
    for (int m = first; m <= last; m++) begin
      if (m < 0 || !ring_reset_at[m % RING_SLOTS]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [7:0] header_after_ring(logic [7:0] header);
    logic [3:0] operation;
    logic [3:0] hop;
    operation = header[7:4];
    hop = header[3:0];
    if ((operation == 4'h1 || operation == 4'h2) && hop != 4'h0) begin
      return (hop <= 4'd5) ? {operation, 4'h0} : {operation, hop - 4'd5};
    end
    return header;
  endfunction

  function automatic void judge_packet(int slot);
    int start;
    bit read;
    logic [3:0] hop;
    start = packet_start[slot];
    hop = packet_in[slot][0][3:0];
    read = packet_in[slot][0][7:4] == 4'h1 && hop != 4'h0 && hop <= 4'd5;
    if (!ring_reset_during(start, start + 12)) begin
      packet_result[slot] = PACKET_CLEAN;
      if (packet_out[slot][0] !== header_after_ring(packet_in[slot][0])) begin
        fail($sformatf("ring packet %0d: header %02h left the ring as %02h, expected %02h", packet_id[slot], packet_in[slot][0], packet_out[slot][0], header_after_ring(packet_in[slot][0])));
      end
      if (packet_out[slot][1] !== packet_in[slot][1]) begin
        fail($sformatf("ring packet %0d: address %02h left the ring as %02h", packet_id[slot], packet_in[slot][1], packet_out[slot][1]));
      end
      for (int i = 2; i < 6; i++) begin
        if (read && ^packet_out[slot][i] === 1'bx) begin
          fail($sformatf("ring packet %0d: read data byte %0d is unknown", packet_id[slot], i - 2));
        end
        if (!read && packet_out[slot][i] !== packet_in[slot][i]) begin
          fail($sformatf("ring packet %0d (header %02h): data byte %0d %02h left the ring as %02h", packet_id[slot], packet_in[slot][0], i - 2, packet_in[slot][i], packet_out[slot][i]));
        end
      end
    end
    else if (ring_reset_throughout(start - 4, start + 12)) begin
      packet_result[slot] = PACKET_HELD;
      for (int i = 0; i < 6; i++) begin
        if (packet_out[slot][i] !== packet_in[slot][i]) begin
          fail($sformatf("ring packet %0d sent during the ring reset: byte %0d %02h left the ring as %02h", packet_id[slot], i, packet_in[slot][i], packet_out[slot][i]));
        end
      end
    end
    else begin
      packet_result[slot] = PACKET_CUT;
    end
  endfunction

  always @(posedge ring_clk) begin
    int slot;
    int late;
    int packet;
    int position;
    slot = ring_cycle % RING_SLOTS;
    ring_reset_at[slot] = (ring_rst_n !== 1'b1);

    // packets on ring_in
    ring_packet_at[slot] = -1;
    if (ring_parse_position == 0 && ring_in !== 8'h00) begin
      ring_parse_packet = ring_parsed;
      packet = ring_parsed % PACKET_SLOTS;
      packet_id[packet] = ring_parsed;
      packet_start[packet] = ring_cycle;
      packet_result[packet] = PACKET_PENDING;
      ring_parsed++;
      ring_parse_position = 1;
      ring_packet_at[slot] = ring_parse_packet;
      ring_byte_at[slot] = 0;
      packet_in[packet][0] = ring_in;
    end
    else if (ring_parse_position > 0) begin
      packet = ring_parse_packet % PACKET_SLOTS;
      ring_packet_at[slot] = ring_parse_packet;
      ring_byte_at[slot] = ring_parse_position;
      packet_in[packet][ring_parse_position] = ring_in;
      ring_parse_position = (ring_parse_position == 5) ? 0 : ring_parse_position + 1;
    end

    // bytes leaving the ring
    late = ring_cycle - RING_LATENCY;
    if (late >= 0) begin
      position = late % RING_SLOTS;
      if (ring_packet_at[position] >= 0) begin
        packet = ring_packet_at[position] % PACKET_SLOTS;
        packet_out[packet][ring_byte_at[position]] = ring_out;
        if (ring_byte_at[position] == 5) begin
          judge_packet(packet);
        end
      end
      else if (!ring_reset_during(late - 16, late + 4) && ring_out !== 8'h00) begin
        fail($sformatf("ring_out is %02h where idle 0x00 was sent %0d ring cycles earlier", ring_out, RING_LATENCY));
      end
    end
    ring_cycle++;
  end

  // ring transmitter: packets leave in request order, one idle byte apart
  logic [47:0] ring_queue [$];
  int ring_requested;

  function automatic int ring_push(logic [7:0] header, logic [7:0] address, logic [31:0] data);
    ring_queue.push_back({data, address, header});
    ring_requested++;
    return ring_requested - 1;
  endfunction

  initial begin
    logic [47:0] packet;
    forever begin
      @(posedge ring_clk);
      if (ring_queue.size() != 0) begin
        packet = ring_queue.pop_front();
        for (int i = 0; i < 6; i++) begin
          @(negedge ring_clk);
          ring_in = packet[8 * i +: 8];
        end
        @(negedge ring_clk);
        ring_in = 8'h00;
      end
    end
  end

  task automatic ring_wait(input int id, output int result, output logic [31:0] data);
    int slot;
    int start;
    slot = id % PACKET_SLOTS;
    start = ring_cycle;
    result = PACKET_CUT;
    data = 32'h0;
    while (!(ring_parsed > id && packet_id[slot] == id && packet_result[slot] != PACKET_PENDING)) begin
      @(negedge ring_clk);
      if (ring_cycle - start > 4000) begin
        fail($sformatf("ring packet %0d never left the ring", id));
        return;
      end
    end
    result = packet_result[slot];
    data = {packet_out[slot][5], packet_out[slot][4], packet_out[slot][3], packet_out[slot][2]};
  endtask

  // SRAM faults that the models take from the plusargs, and the BIST results they give
  logic [1:0] record_fail_expected;
  logic [7:0] bank_fail_expected [4];
  bit bist_failed;

  function automatic bit text_contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the models compare instance paths in letters, digits and underscores only
  function automatic string letters(string text);
    string kept;
    kept = "";
    for (int i = 0; i < text.len(); i++) begin
      if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "A" && text[i] <= "Z") || (text[i] >= "0" && text[i] <= "9") || text[i] == "_") begin
        kept = {kept, text.substr(i, i)};
      end
    end
    return kept;
  endfunction

  function automatic void expect_faults();
    string text;
    record_fail_expected = 2'b00;
    for (int c = 0; c < 4; c++) begin
      bank_fail_expected[c] = 8'h00;
    end
    if ($value$plusargs("record_sram_fault=%s", text)) begin
      text = letters(text);
      for (int s = 0; s < 2; s++) begin
        record_fail_expected[s] = text_contains(text, $sformatf("store%0d", s));
      end
    end
    if ($value$plusargs("bank_sram_fault=%s", text)) begin
      text = letters(text);
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < 6; b++) begin
          bank_fail_expected[c][b] = text_contains(text, $sformatf("cam%0du_feature_bank%0d", c, b));
        end
        for (int b = 0; b < 2; b++) begin
          bank_fail_expected[c][6 + b] = text_contains(text, $sformatf("cam%0du_row_bank%0d", c, b));
        end
      end
    end
  endfunction

  // register shadow
  logic [31:0] top_value [256];
  logic [31:0] top_known [256];
  logic [31:0] cam_value [4][8];
  logic [31:0] cam_known [4][8];
  int lanes;
  bit core_quiet;
  bit bist_requested;
  logic [3:0] frame_dropped_expected;

  function automatic bit is_camera_register(logic [7:0] address);
    return address[7:4] >= 4'd1 && address[7:4] <= 4'd4 && address[3:0] <= 4'd8;
  endfunction

  function automatic bit is_configuration(logic [7:0] address);
    return (address >= REG_ITERATIONS && address <= REG_JAC_SHIFT) || is_camera_register(address);
  endfunction

  function automatic logic [31:0] defined_bits(logic [7:0] address);
    case (address)
      REG_CONTROL: return 32'h3;
      REG_ITERATIONS: return 32'hF;
      REG_HUBER: return 32'hFFFF;
      REG_JAC_SHIFT: return 32'hF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit is_top_mapped(logic [7:0] address);
    return address <= REG_UPDATE_MAX || is_camera_register(address);
  endfunction

  function automatic void shadow_after_ring_reset();
    top_value[REG_CONTROL] = 32'h0;
    top_known[REG_CONTROL] = 32'h3;
    top_known[REG_STATUS] = 32'h0;
    core_quiet = 1'b0;
    bist_requested = 1'b0;
  endfunction

  function automatic void shadow_after_core_reset();
    top_known[REG_STATUS] = 32'h0;
    for (int a = REG_FRAMES; a <= REG_UPDATE_MAX; a++) begin
      top_known[a] = 32'h0;
    end
    for (int c = 0; c < 4; c++) begin
      for (int a = 1; a < 6; a++) begin
        cam_known[c][a] = 32'h0;
      end
      samples_expected[c] = 0;
      interval_floor[c] = 0;
    end
    samples_known = 1'b1;
    core_quiet = 1'b0;
    poses_since_reset = 0;
    bist_failed = 1'b0;
  endfunction

  function automatic void shadow_init();
    for (int a = 0; a < 256; a++) begin
      top_value[a] = 32'h0;
      top_known[a] = is_top_mapped(a[7:0]) ? 32'h0 : 32'hFFFF_FFFF;
    end
    top_value[REG_ID] = TOP_ID;
    top_known[REG_ID] = 32'hFFFF_FFFF;
    for (int c = 0; c < 4; c++) begin
      for (int a = 0; a < 8; a++) begin
        cam_value[c][a] = 32'h0;
        cam_known[c][a] = (a >= 6) ? 32'hFFFF_FFFF : 32'h0;
      end
    end
    shadow_after_ring_reset();
    shadow_after_core_reset();
  endfunction

  // the outcome that the register rules give in the state the bench knows
  function automatic int write_outcome(int node, logic [7:0] address, logic [31:0] data);
    bit running;
    running = top_known[REG_CONTROL][0] && top_value[REG_CONTROL][0];
    if (node != NODE_TOP || !(address == REG_CONTROL || is_configuration(address))) begin
      return WRITE_REFUSED;
    end
    if (address == REG_CONTROL && data[0] && data[1]) begin
      return WRITE_REFUSED;
    end
    if (address == REG_CONTROL && !data[0] && !data[1]) begin
      return WRITE_ACCEPTED;
    end
    if (running) begin
      return WRITE_REFUSED;
    end
    return core_quiet ? WRITE_ACCEPTED : WRITE_UNKNOWN;
  endfunction

  function automatic void shadow_write(int node, logic [7:0] address, logic [31:0] data, int outcome);
    if (node != NODE_TOP || outcome == WRITE_REFUSED) begin
      return;
    end
    if (outcome == WRITE_UNKNOWN) begin
      top_known[address] = 32'h0;
      if (address == REG_CONTROL) begin
        core_quiet = 1'b0;
      end
      return;
    end
    top_value[address] = data & defined_bits(address);
    top_known[address] = defined_bits(address);
    if (address == REG_ITERATIONS) begin
      iterations_shadow = (data[3:0] == 4'd0) ? 1 : int'(data[3:0]);
    end
    if (address == REG_CONTROL && data[1]) begin
      top_known[REG_CONTROL] = 32'h1;
      bist_requested = 1'b1;
    end
    if (address == REG_CONTROL && data[1:0] != 2'b00) begin
      core_quiet = 1'b0;
    end
  endfunction

  // case files
  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit need_file(string name);
    if (!file_exists(name)) begin
      fail($sformatf("case file %s is missing", name));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  logic [40:0] config_lines [256];
  logic [200:0] expect_lines [EXPECT_LINES];
  int expect_count;
  logic [40:0] status_lines [STATUS_LINES];

  function automatic void load_expect();
    string name;
    name = {case_dir, "/expect.hex"};
    expect_count = 0;
    if (!need_file(name)) begin
      return;
    end
    for (int i = 0; i < EXPECT_LINES; i++) begin
      expect_lines[i] = {1'b1, 200'h0};
    end
    $readmemh(name, expect_lines);
    while (expect_count < EXPECT_LINES && !expect_lines[expect_count][200]) begin
      expect_count++;
    end
  endfunction

  function automatic void expect_poses(int first, int count);
    for (int i = first; i < first + count; i++) begin
      if (i >= expect_count) begin
        fail($sformatf("expect.hex holds %0d poses, the schedule needs pose %0d", expect_count, i));
        return;
      end
      pose_expect.push_back(expect_lines[i][199:0]);
    end
  endfunction

  // register work runs in one agent process, so each access sequence is compiled once
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_CHECK = 2;
  localparam int OP_EXPECT = 3;
  localparam int OP_POLL = 4;
  localparam int OP_SET_RUN = 5;
  localparam int OP_WRITE_CHECK = 6;
  localparam int OP_WRITE_MANY = 7;
  localparam int OP_CHECK_MANY = 8;
  localparam int OP_CONFIGURE = 9;
  localparam int OP_WATCH_BIST = 10;

  bit agent_busy = 1'b0;
  int agent_operation;
  int agent_node;
  int agent_outcome;
  logic [7:0] agent_address;
  logic [31:0] agent_data;
  logic [31:0] agent_mask;
  string agent_what;
  logic [31:0] agent_value;
  bit agent_clean;
  logic [7:0] agent_addresses [$];
  int agent_nodes [$];
  logic [31:0] agent_values [$];

  task automatic agent(input int operation, input int node, input logic [7:0] address, input logic [31:0] data,
                       input logic [31:0] mask, input int outcome, input string what);
    wait (!agent_busy);
    agent_operation = operation;
    agent_node = node;
    agent_address = address;
    agent_data = data;
    agent_mask = mask;
    agent_outcome = outcome;
    agent_what = what;
    agent_busy = 1'b1;
    wait (!agent_busy);
  endtask

  function automatic string node_name(int node);
    return (node == NODE_TOP) ? "top" : $sformatf("u_cam%0d", node - 2);
  endfunction

  function automatic void judge_read(int node, logic [7:0] address, logic [31:0] value, bit clean,
                                     logic [31:0] want, logic [31:0] mask, string what);
    if (!clean) begin
      fail($sformatf("read of %s register %02h (%s) was cut by a reset", node_name(node), address, what));
    end
    else if ((value & mask) !== (want & mask)) begin
      fail($sformatf("%s register %02h (%s) reads %08h, expected %08h in the bits %08h", node_name(node), address, what, value, want, mask));
    end
  endfunction

  function automatic logic [31:0] shadow_value(int node, logic [7:0] address);
    if (node == NODE_TOP) begin
      return top_value[address];
    end
    return (address < 8) ? cam_value[node - 2][address] : 32'h0;
  endfunction

  function automatic logic [31:0] shadow_known(int node, logic [7:0] address);
    if (node == NODE_TOP) begin
      return top_known[address];
    end
    return (address < 8) ? cam_known[node - 2][address] : 32'hFFFF_FFFF;
  endfunction

  task automatic do_read(input int node, input logic [7:0] address, output logic [31:0] value, output bit clean);
    int id;
    int result;
    id = ring_push({4'h1, 4'(node)}, address, random_word());
    ring_wait(id, result, value);
    clean = (result == PACKET_CLEAN);
  endtask

  task automatic do_write(input int node, input logic [7:0] address, input logic [31:0] data, input int outcome);
    int id;
    int result;
    logic [31:0] echo;
    if (outcome < 0) begin
      outcome = write_outcome(node, address, data);
    end
    id = ring_push({4'h2, 4'(node)}, address, data);
    ring_wait(id, result, echo);
    shadow_write(node, address, data, (result == PACKET_CLEAN) ? outcome : WRITE_UNKNOWN);
  endtask

  task automatic do_poll(input int bit_index, input logic level, input int ring_cycles, input string what);
    logic [31:0] value;
    bit clean;
    int start;
    start = ring_cycle;
    forever begin
      do_read(NODE_TOP, REG_STATUS, value, clean);
      if (clean && value[bit_index] === level) begin
        break;
      end
      if (ring_cycle - start > ring_cycles) begin
        fail($sformatf("STATUS bit %0d (%s) did not become %b within %0d ring cycles, STATUS %08h: %s", bit_index, what, level, ring_cycles, value, port_values()));
        break;
      end
    end
    if (bit_index == STOPPED && level && top_known[REG_CONTROL][0] && !top_value[REG_CONTROL][0] && !bist_requested) begin
      core_quiet = 1'b1;
    end
  endtask

  task automatic do_write_many(input int node);
    int ids [$];
    int outcomes [$];
    int result;
    logic [31:0] echo;
    for (int i = 0; i < agent_addresses.size(); i++) begin
      outcomes.push_back(write_outcome(node, agent_addresses[i], agent_values[i]));
      ids.push_back(ring_push({4'h2, 4'(node)}, agent_addresses[i], agent_values[i]));
    end
    for (int i = 0; i < ids.size(); i++) begin
      ring_wait(ids[i], result, echo);
      shadow_write(node, agent_addresses[i], agent_values[i], (result == PACKET_CLEAN) ? outcomes[i] : WRITE_UNKNOWN);
    end
  endtask

  // BIST_FAIL read back to back from the write that starts a BIST until bist_done reads 1 again
  localparam int WATCH_WINDOW = 4;
  localparam int WATCH_STATUS_EVERY = 8;

  task automatic do_watch_bist(input logic [31:0] want, input int ring_cycles);
    int ids [$];
    logic [7:0] addresses [$];
    int outcome;
    int write_id;
    int result;
    int start;
    int sent;
    int id;
    logic [7:0] address;
    logic [31:0] value;
    bit done_cleared;
    bit done_again;
    outcome = write_outcome(NODE_TOP, REG_CONTROL, 32'h2);
    if (outcome != WRITE_ACCEPTED) begin
      fail("the BIST request under watch would not be accepted in the state the bench knows");
    end
    write_id = ring_push({4'h2, 4'(NODE_TOP)}, REG_CONTROL, 32'h2);
    start = ring_cycle;
    sent = 0;
    done_cleared = 1'b0;
    done_again = 1'b0;
    forever begin
      // every eighth read is STATUS, for bist_done
      while (!done_again && ids.size() < WATCH_WINDOW) begin
        address = (sent % WATCH_STATUS_EVERY == WATCH_STATUS_EVERY - 1) ? REG_STATUS : REG_BIST_FAIL;
        ids.push_back(ring_push({4'h1, 4'(NODE_TOP)}, address, random_word()));
        addresses.push_back(address);
        sent++;
      end

      if (write_id >= 0) begin
        ring_wait(write_id, result, value);
        shadow_write(NODE_TOP, REG_CONTROL, 32'h2, (result == PACKET_CLEAN) ? outcome : WRITE_UNKNOWN);
        hold_ready_from = core_cycle + 10;
        hold_ready_to = core_cycle + 2000;
        write_id = -1;
      end

      if (ids.size() == 0) begin
        break;
      end
      id = ids.pop_front();
      address = addresses.pop_front();
      ring_wait(id, result, value);
      if (address == REG_BIST_FAIL) begin
        judge_read(NODE_TOP, REG_BIST_FAIL, value, result == PACKET_CLEAN, want, 32'h3, "BIST_FAIL while the next BIST runs");
      end
      else if (result == PACKET_CLEAN) begin
        done_cleared |= (value[BIST_DONE] === 1'b0);
        done_again |= (done_cleared && value[BIST_DONE] === 1'b1);
      end
      if (!done_again && ring_cycle - start > ring_cycles) begin
        fail($sformatf("bist_done did not clear and read 1 again within %0d ring cycles of the BIST request: %s", ring_cycles, port_values()));
        done_again = 1'b1;
      end
    end
  endtask

  task automatic do_check_many(input string what);
    int ids [$];
    int result;
    int node;
    logic [31:0] value;
    logic [7:0] address;
    for (int i = 0; i < agent_addresses.size(); i++) begin
      ids.push_back(ring_push({4'h1, 4'(agent_nodes[i])}, agent_addresses[i], random_word()));
    end
    for (int i = 0; i < ids.size(); i++) begin
      ring_wait(ids[i], result, value);
      node = agent_nodes[i];
      address = agent_addresses[i];
      judge_read(node, address, value, result == PACKET_CLEAN, shadow_value(node, address), shadow_known(node, address), what);
      if (node != NODE_TOP && address < 8 && cam_known[node - 2][address] == 32'h0) begin
        cam_value[node - 2][address] = value;
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] known;
    bit clean;
    forever begin
      wait (agent_busy);
      case (agent_operation)
        OP_READ: begin
          do_read(agent_node, agent_address, agent_value, agent_clean);
        end
        OP_WRITE: begin
          do_write(agent_node, agent_address, agent_data, agent_outcome);
        end
        OP_CHECK: begin
          do_read(agent_node, agent_address, agent_value, agent_clean);
          judge_read(agent_node, agent_address, agent_value, agent_clean, shadow_value(agent_node, agent_address), shadow_known(agent_node, agent_address), "against the bench's copy");
        end
        OP_EXPECT: begin
          do_read(agent_node, agent_address, agent_value, agent_clean);
          judge_read(agent_node, agent_address, agent_value, agent_clean, agent_data, agent_mask, agent_what);
        end
        OP_POLL: begin
          do_poll(agent_address, agent_data[0], agent_mask, agent_what);
        end
        OP_SET_RUN: begin
          do_write(NODE_TOP, REG_CONTROL, {31'h0, agent_data[0]}, -1);
          if (!agent_data[0]) begin
            do_poll(STOPPED, 1'b1, 4000, "stopped");
          end
        end
        OP_WRITE_CHECK: begin
          previous = top_value[agent_address];
          known = top_known[agent_address];
          do_write(NODE_TOP, agent_address, agent_data, agent_outcome);
          do_read(NODE_TOP, agent_address, value, clean);
          judge_read(NODE_TOP, agent_address, value, clean, shadow_value(NODE_TOP, agent_address), shadow_known(NODE_TOP, agent_address), agent_what);
          if (agent_outcome == WRITE_REFUSED && (value & known) !== (previous & known)) begin
            fail($sformatf("%s: the refused write of %08h to register %02h changed it", agent_what, agent_data, agent_address));
          end
        end
        OP_WRITE_MANY: begin
          do_write_many(agent_node);
        end
        OP_CHECK_MANY: begin
          do_check_many(agent_what);
        end
        OP_WATCH_BIST: begin
          do_watch_bist(agent_data, agent_mask);
        end
        default: begin
          agent_addresses.delete();
          agent_values.delete();
          if (need_file({case_dir, "/", agent_what})) begin
            for (int i = 0; i < 256; i++) begin
              config_lines[i] = {1'b1, 40'h0};
            end
            $readmemh({case_dir, "/", agent_what}, config_lines);
            for (int i = 0; i < 256 && !config_lines[i][40]; i++) begin
              agent_addresses.push_back(config_lines[i][39:32]);
              agent_values.push_back(config_lines[i][31:0]);
            end
            do_write_many(NODE_TOP);
          end
        end
      endcase
      agent_busy = 1'b0;
    end
  end

  // calls of the schedule
  task automatic ring_read(input int node, input logic [7:0] address, output logic [31:0] value, output bit clean);
    agent(OP_READ, node, address, 32'h0, 32'h0, 0, "");
    value = agent_value;
    clean = agent_clean;
  endtask

  task automatic ring_write(input int node, input logic [7:0] address, input logic [31:0] data);
    agent(OP_WRITE, node, address, data, 32'h0, -1, "");
  endtask

  task automatic ring_write_as(input int node, input logic [7:0] address, input logic [31:0] data, input int outcome);
    agent(OP_WRITE, node, address, data, 32'h0, outcome, "");
  endtask

  task automatic check_register(input int node, input logic [7:0] address, output logic [31:0] value);
    agent(OP_CHECK, node, address, 32'h0, 32'h0, 0, "");
    value = agent_value;
  endtask

  task automatic expect_register(input int node, input logic [7:0] address, input logic [31:0] want,
                                 input logic [31:0] mask, input string what);
    agent(OP_EXPECT, node, address, want, mask, 0, what);
  endtask

  task automatic expect_status(input int bit_index, input logic level, input string what);
    agent(OP_EXPECT, NODE_TOP, REG_STATUS, 32'(level) << bit_index, 32'h1 << bit_index, 0, what);
  endtask

  task automatic poll_status(input int bit_index, input logic level, input int ring_cycles, input string what);
    agent(OP_POLL, NODE_TOP, 8'(bit_index), {31'h0, level}, 32'(ring_cycles), 0, what);
  endtask

  task automatic poll_stopped();
    agent(OP_POLL, NODE_TOP, 8'(STOPPED), 32'h1, 32'd4000, 0, "stopped");
  endtask

  task automatic set_run(input bit run);
    agent(OP_SET_RUN, NODE_TOP, REG_CONTROL, {31'h0, run}, 32'h0, 0, "");
  endtask

  task automatic write_and_check(input logic [7:0] address, input logic [31:0] data, input int outcome, input string what);
    agent(OP_WRITE_CHECK, NODE_TOP, address, data, 32'h0, outcome, what);
  endtask

  task automatic write_many(input int node, input logic [7:0] addresses [$], input logic [31:0] values [$]);
    agent_addresses = addresses;
    agent_values = values;
    agent(OP_WRITE_MANY, node, 8'h0, 32'h0, 32'h0, 0, "");
  endtask

  task automatic check_many(input int node, input logic [7:0] addresses [$]);
    agent_addresses = addresses;
    agent_nodes.delete();
    foreach (addresses[i]) begin
      agent_nodes.push_back(node);
    end
    agent(OP_CHECK_MANY, node, 8'h0, 32'h0, 32'h0, 0, "against the bench's copy");
  endtask

  task automatic watch_bist(input logic [31:0] want, input int ring_cycles);
    agent(OP_WATCH_BIST, NODE_TOP, REG_BIST_FAIL, want, 32'(ring_cycles), 0, "");
  endtask

  // reads of several nodes in one pipeline, compared with the shadow
  task automatic check_list(input int nodes [$], input logic [7:0] addresses [$], input string what = "against the bench's copy");
    agent_addresses = addresses;
    agent_nodes = nodes;
    agent(OP_CHECK_MANY, NODE_TOP, 8'h0, 32'h0, 32'h0, 0, what);
  endtask

  // frame_dropped and bist_busy of every partition read clear
  task automatic expect_no_drop(input string what);
    int nodes [$];
    logic [7:0] addresses [$];
    for (int c = 0; c < 4; c++) begin
      cam_value[c][CAM_REG_STATUS] = 32'h0;
      cam_known[c][CAM_REG_STATUS] = 32'h5;
      nodes.push_back(c + 2);
      addresses.push_back(CAM_REG_STATUS);
    end
    check_list(nodes, addresses, what);
    for (int c = 0; c < 4; c++) begin
      cam_known[c][CAM_REG_STATUS] = 32'h0;
    end
  endtask

  task automatic write_configuration(input string file);
    agent(OP_CONFIGURE, NODE_TOP, 8'h0, 32'h0, 32'h0, 0, file);
  endtask

  // the register values that the model gives enter the shadow
  function automatic void load_status_file(ref int nodes [$], ref logic [7:0] addresses [$]);
    if (!file_exists({case_dir, "/status.hex"})) begin
      return;
    end
    for (int i = 0; i < STATUS_LINES; i++) begin
      status_lines[i] = {1'b1, 40'h0};
    end
    $readmemh({case_dir, "/status.hex"}, status_lines);
    for (int i = 0; i < STATUS_LINES && !status_lines[i][40]; i++) begin
      top_value[status_lines[i][39:32]] = status_lines[i][31:0];
      if (status_lines[i][39:32] == REG_STATUS) begin
        top_value[REG_STATUS][BIST_FAILED] = bist_failed;
      end
      top_known[status_lines[i][39:32]] = 32'hFFFF_FFFF;
      nodes.push_back(NODE_TOP);
      addresses.push_back(status_lines[i][39:32]);
    end
  endfunction

  // record port
  logic [82:0] record_lines [RECORD_LINES];
  int record_count;
  int record_index;
  int record_jobs [$];
  int switch_target;
  int records_sending = 0;
  int record_gap_percent;

  function automatic void load_keyframe(string file);
    string name;
    int tag;
    int counts [4];
    name = {case_dir, "/", file};
    record_count = 0;
    switch_target = switch_reads + 1;
    if (!need_file(name)) begin
      return;
    end
    for (int i = 0; i < RECORD_LINES; i++) begin
      record_lines[i] = {1'b1, 82'h0};
    end
    $readmemh(name, record_lines);
    while (record_count < RECORD_LINES && !record_lines[record_count][82]) begin
      record_count++;
    end
    for (int c = 0; c < 4; c++) begin
      counts[c] = 0;
    end
    tag = record_lines[0][71:64];
    for (int i = 0; i < record_count; i++) begin
      if (!record_lines[i][81]) begin
        counts[record_lines[i][79:78]]++;
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (keyframe_known[tag] && keyframe_records[tag][c] != counts[c]) begin
        keyframe_ambiguous[tag] = 1'b1;
      end
      keyframe_records[tag][c] = counts[c];
    end
    keyframe_known[tag] = 1'b1;
  endfunction

  // a keyframe under another tag, so that one assembled from cut parts shows in the poses
  function automatic void retag_keyframe(logic [7:0] tag);
    if (record_count > 0 && record_lines[0][81]) begin
      record_lines[0][71:64] = tag;
    end
  endfunction

  // lines first to first + count - 1 of the loaded keyframe
  function automatic void queue_records(int first, int count);
    record_jobs.push_back(first);
    record_jobs.push_back(count);
    records_sending++;
  endfunction

  initial begin
    int first;
    int count;
    int i;
    forever begin
      if (record_jobs.size() == 0) begin
        @(negedge core_clk);
      end
      if (record_jobs.size() != 0) begin
        first = record_jobs.pop_front();
        count = record_jobs.pop_front();
        i = first;
        while (i < first + count && i < record_count) begin
          if (record_gap_percent > 0 && chance(record_gap_percent)) begin
            rec_valid = 1'b0;
            rec_data = {random_word(), random_word(), random_word()};
            @(negedge core_clk);
          end
          else begin
            record_index = i;
            rec_valid = 1'b1;
            {rec_head, rec_last, rec_cam, rec_data} = record_lines[i][81:0];
            @(negedge core_clk);
            while (!rec_fire) begin
              @(negedge core_clk);
            end
            i++;
          end
        end

        // a queued job follows without an idle cycle
        if (record_jobs.size() == 0) begin
          rec_valid = 1'b0;
          rec_head = 1'b0;
          rec_last = 1'b0;
        end
        records_sending--;
      end
    end
  end

  // feature streams
  logic [63:0] beat_lines [4 * BEATS];
  int cam_index [4];
  int cams_streaming = 0;
  logic [159:0] stream_jobs [4][$];

  function automatic void load_frame(int c, int frame);
    string name;
    name = $sformatf("%s/frames/f%0d_c%0d.hex", cases, frame, c);
    if (need_file(name)) begin
      $readmemh(name, beat_lines, c * BEATS, c * BEATS + BEATS - 1);
    end
  endfunction

  // beats 0 to length - 1 of a pool frame, cam_last on beat last_at
  function automatic void queue_stream(int c, int frame, int number, int length, int last_at);
    stream_jobs[c].push_back({32'(frame), 32'(number), 32'(length), 32'(last_at), 32'h0});
    cams_streaming++;
  endfunction

  function automatic void start_frame(int frame, int number);
    for (int c = 0; c < 4; c++) begin
      queue_stream(c, frame, number, BEATS, BEATS - 1);
    end
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_stream
    initial begin
      logic [159:0] job;
      int i;
      forever begin
        @(negedge core_clk);
        if (stream_jobs[c].size() != 0) begin
          job = stream_jobs[c].pop_front();
          if (int'(job[159:128]) >= 0) begin
            load_frame(c, int'(job[159:128]));
          end
          else begin
            beat_lines[c * BEATS] = 64'h0;
          end
          i = 0;
          while (i < int'(job[95:64])) begin
            if (stream_gap_percent > 0 && chance(stream_gap_percent)) begin
              cam_valid[c] = 1'b0;
              cam_data[c] = {random_word(), random_word()};
              @(negedge core_clk);
            end
            else begin
              cam_index[c] = i;
              cam_valid[c] = 1'b1;
              cam_data[c] = beat_lines[c * BEATS + (i % BEATS)];
              cam_last[c] = (i == int'(job[63:32]));
              cam_frame[c] = job[103:96];
              @(negedge core_clk);
              while (!cam_fire[c]) begin
                @(negedge core_clk);
              end
              i++;
            end
          end
          cam_valid[c] = 1'b0;
          cam_last[c] = 1'b0;
          cam_index[c] = -1;
          cams_streaming--;
        end
      end
    end
  end

  // waits on port events
  localparam int UNTIL_POSES = 0;
  localparam int UNTIL_STREAMS = 1;
  localparam int UNTIL_RECORDS = 2;
  localparam int UNTIL_HELD = 3;
  localparam int UNTIL_SWITCH_READS = 4;

  function automatic bit reached(int condition, int target);
    case (condition)
      UNTIL_POSES: return poses_taken >= target;
      UNTIL_STREAMS: return cams_streaming == 0;
      UNTIL_RECORDS: return records_sending == 0;
      UNTIL_HELD: return cam_ready === 4'b0000;
      default: return switch_reads >= target;
    endcase
  endfunction

  function automatic string condition_name(int condition);
    case (condition)
      UNTIL_POSES: return "poses taken";
      UNTIL_STREAMS: return "feature streams taken";
      UNTIL_RECORDS: return "records taken";
      UNTIL_HELD: return "every partition holding a frame";
      default: return "rec_ready rising again after the keyframe";
    endcase
  endfunction

  int wait_condition;
  int wait_target;
  int wait_deadline;
  bit waiting = 1'b0;

  task automatic wait_until(input int condition, input int target, input int cycles);
    wait_condition = condition;
    wait_target = target;
    wait_deadline = core_cycle + cycles;
    waiting = 1'b1;
    wait (!waiting);
  endtask

  always @(negedge core_clk) begin
    if (waiting) begin
      if (reached(wait_condition, wait_target)) begin
        waiting = 1'b0;
      end
      else if (core_cycle > wait_deadline) begin
        fail($sformatf("no %s (%0d) by the time limit: poses %0d, switch reads %0d, %s", condition_name(wait_condition), wait_target, poses_taken, switch_reads, port_values()));
        waiting = 1'b0;
      end
    end
  end

  task automatic send_keyframe(input string file);
    load_keyframe(file);
    queue_records(0, record_count);
    wait_until(UNTIL_RECORDS, 0, 40000);
  endtask

  task automatic send_frame(input int frame, input int number);
    start_frame(frame, number);
    wait_until(UNTIL_STREAMS, 0, 40000);
  endtask

  // the switch of the keyframe loaded last has read it
  task automatic wait_switch();
    wait_until(UNTIL_SWITCH_READS, switch_target, 40000);
  endtask

  // resets
  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  task automatic core_reset_now(input int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    shadow_after_core_reset();
  endtask

  // probe: a read of ID enters ring_in in the last cycle of the reset
  bit ring_reset_probe = 1'b0;
  int ring_probe_id;

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles - 1) @(negedge ring_clk);
    if (ring_reset_probe) begin
      ring_probe_id = ring_push({4'h1, 4'(NODE_TOP)}, REG_ID, 32'h0);
      ring_reset_probe = 1'b0;
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    shadow_after_ring_reset();
  endtask

  // Each reset is driven by a process of its own instead of a fork, because Verilator loses a fork's join
  // state when it splits the long schedule task into several functions.
  bit core_reset_busy = 1'b0;
  bit ring_reset_busy = 1'b0;

  initial begin
    forever begin
      wait (core_reset_busy);
      core_reset_now(CORE_RESET_CYCLES);
      core_reset_busy = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (ring_reset_busy);
      ring_reset(RING_RESET_CYCLES);
      ring_reset_busy = 1'b0;
    end
  end

  function automatic void start_reset(int kind);
    core_reset_busy = (kind != RESET_RING);
    ring_reset_busy = (kind != RESET_CORE);
  endfunction

  task automatic wait_reset();
    wait (!core_reset_busy && !ring_reset_busy);
  endtask

  // now: assert in this core cycle, else at the next falling edge
  task automatic apply_reset(input int kind, input bit now);
    if (!now) begin
      @(negedge core_clk);
    end
    start_reset(kind);
    wait_reset();
  endtask

  // after a reset that reached the ring, run is set again
  task automatic resume_run(input int kind);
    if (kind != RESET_CORE) begin
      poll_stopped();
      set_run(1'b1);
    end
  endtask

  // each partition discards beats through its next cam_last after a core reset; one beat with cam_last closes that
  function automatic void flush_streams();
    for (int c = 0; c < 4; c++) begin
      queue_stream(c, -1, 0, 1, 0);
    end
  endfunction

  // bring-up
  function automatic void drive_idle();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int c = 0; c < 4; c++) begin
      cam_data[c] = 64'h0;
      cam_frame[c] = 8'h0;
      cam_index[c] = -1;
    end
    cam_last = 4'b0000;
    cam_valid = 4'b0000;
    rec_data = 78'h0;
    rec_cam = 2'b00;
    rec_head = 1'b0;
    rec_last = 1'b0;
    rec_valid = 1'b0;
    record_index = -1;
    pose_ready = 1'b0;
    ring_in = 8'h00;
    scan_en = 1'b0;
    scan_in = 19'h0;
  endfunction

  task automatic read_identity();
    int nodes [$];
    logic [7:0] addresses [$];
    for (int c = 0; c < 4; c++) begin
      nodes.push_back(c + 2);
      addresses.push_back(CAM_REG_ID);
    end
    check_list(nodes, addresses);
    lanes = int'(cam_value[0][CAM_REG_ID][1:0]);
    for (int c = 0; c < 4; c++) begin
      if (cam_value[c][CAM_REG_ID] !== CAM_ID + 32'd1 && cam_value[c][CAM_REG_ID] !== CAM_ID + 32'd2) begin
        fail($sformatf("u_cam%0d ID reads %08h, expected 54524301 or 54524302", c, cam_value[c][CAM_REG_ID]));
      end
      else if (cam_value[c][CAM_REG_ID] !== cam_value[0][CAM_REG_ID]) begin
        fail($sformatf("u_cam%0d ID %08h differs from u_cam0's %08h", c, cam_value[c][CAM_REG_ID], cam_value[0][CAM_REG_ID]));
      end
      cam_known[c][CAM_REG_ID] = 32'hFFFF_FFFF;
    end
  endtask

  // STATUS, the held registers and the partition counters after a core reset, once stopped is set
  function automatic logic [31:0] held_bits(logic [7:0] address);
    case (address)
      REG_FRAMES: return 32'hFF_FFFF;
      REG_COUNT: return 32'hFFF;
      REG_BIST_FAIL: return 32'h3;
      REG_UPDATE_MAX: return 32'hFFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic expect_cleared(input string what);
    int nodes [$];
    logic [7:0] addresses [$];
    top_value[REG_STATUS] = 32'h1;
    top_known[REG_STATUS] = 32'hFF;
    nodes.push_back(NODE_TOP);
    addresses.push_back(REG_STATUS);
    for (int a = REG_FRAMES; a <= REG_UPDATE_MAX; a++) begin
      top_value[a] = 32'h0;
      top_known[a] = held_bits(a[7:0]);
      nodes.push_back(NODE_TOP);
      addresses.push_back(a[7:0]);
    end
    for (int c = 0; c < 4; c++) begin
      cam_value[c][CAM_REG_STATUS] = 32'h8;
      cam_known[c][CAM_REG_STATUS] = 32'h9;
      cam_value[c][CAM_REG_SAMPLES] = 32'h0;
      cam_known[c][CAM_REG_SAMPLES] = 32'hFFFF_FFFF;
      cam_value[c][CAM_REG_SAMPLE_CYCLES] = 32'h0;
      cam_known[c][CAM_REG_SAMPLE_CYCLES] = 32'hFFFF_FFFF;
      cam_value[c][CAM_REG_ITERATION_MAX] = 32'h0;
      cam_known[c][CAM_REG_ITERATION_MAX] = 32'hFFFF;
      for (int a = CAM_REG_STATUS; a <= CAM_REG_ITERATION_MAX; a++) begin
        if (a != CAM_REG_BIST_FAIL) begin
          nodes.push_back(c + 2);
          addresses.push_back(a[7:0]);
        end
      end
    end
    check_list(nodes, addresses, what);
    top_known[REG_STATUS] = 32'h0;
    for (int a = REG_FRAMES; a <= REG_UPDATE_MAX; a++) begin
      top_known[a] = 32'h0;
    end
    for (int c = 0; c < 4; c++) begin
      for (int a = 1; a < 6; a++) begin
        cam_known[c][a] = 32'h0;
      end
    end
  endtask

  // both resets from time zero at their shortest, with a ring read and the stream flush offered from the first cycle after them
  task automatic bring_up();
    int result;
    logic [31:0] value;
    ring_reset_probe = 1'b1;
    start_reset(RESET_RING);
    repeat (CORE_RESET_CYCLES - 1) @(negedge core_clk);
    flush_streams();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_reset();
    ring_wait(ring_probe_id, result, value);
    if (result != PACKET_CLEAN || value !== TOP_ID) begin
      fail($sformatf("a read of ID sent in the first ring cycle after ring_rst_n rose returned %08h", value));
    end
    poll_stopped();
    expect_cleared("after the core reset at power-up");
    read_identity();
    wait_until(UNTIL_STREAMS, 0, 1000);
    expect_no_drop("frame_dropped after the flush beat, which the partition discards after the core reset");
    write_configuration("ring.hex");
  endtask

  // a stop, then what the run can judge in the registers
  task automatic final_checks();
    int nodes [$];
    logic [7:0] addresses [$];
    longint samples;
    longint cycles;
    if (pose_expect.size() != 0) begin
      fail($sformatf("%0d expected poses never arrived", pose_expect.size()));
    end
    set_run(1'b0);
    top_value[REG_FRAMES] = {8'h0, last_pose_tag, 8'h0, 8'(poses_since_reset)};
    top_known[REG_FRAMES] = (poses_since_reset == 0) ? 32'h0000_00FF : 32'h00FF_00FF;
    nodes.push_back(NODE_TOP);
    addresses.push_back(REG_FRAMES);
    load_status_file(nodes, addresses);
    for (int c = 0; c < 4; c++) begin
      cam_value[c][CAM_REG_STATUS] = {28'h0, 1'b1, frame_dropped_expected[c], 2'b00};
      cam_known[c][CAM_REG_STATUS] = 32'hD;
      cam_value[c][CAM_REG_SAMPLES] = 32'(samples_expected[c]);
      cam_known[c][CAM_REG_SAMPLES] = samples_known ? 32'hFFFF_FFFF : 32'h0;
      cam_known[c][CAM_REG_SAMPLE_CYCLES] = 32'h0;
      cam_known[c][CAM_REG_ITERATION_MAX] = 32'h0;
      for (int a = CAM_REG_STATUS; a <= CAM_REG_ITERATION_MAX; a++) begin
        if (a != CAM_REG_BIST_FAIL) begin
          nodes.push_back(c + 2);
          addresses.push_back(a[7:0]);
        end
      end
    end
    check_list(nodes, addresses);
    for (int c = 0; c < 4; c++) begin
      samples = cam_value[c][CAM_REG_SAMPLES];
      cycles = cam_value[c][CAM_REG_SAMPLE_CYCLES];
      if (cycles * lanes < samples) begin
        fail($sformatf("u_cam%0d SAMPLE_CYCLES %0d is below SAMPLES %0d / LANES %0d", c, cycles, samples, lanes));
      end

      // an iteration interval holds at least the sampling of that frame's pixels
      if (int'(cam_value[c][CAM_REG_ITERATION_MAX][15:0]) < interval_floor[c]) begin
        fail($sformatf("u_cam%0d ITERATION_MAX %0d is below %0d, the sampling cycles of a tracked frame with several iterations",
                       c, cam_value[c][CAM_REG_ITERATION_MAX][15:0], interval_floor[c]));
      end
    end
  endtask

  task automatic report_figures();
    logic [31:0] samples [4];
    logic [31:0] cycles [4];
    logic [31:0] iteration_max [4];
    logic [31:0] update_max;
    longint samples_sum;
    longint cycles_sum;
    real lane_rate;
    bit clean;
    samples_sum = 0;
    cycles_sum = 0;
    for (int c = 0; c < 4; c++) begin
      ring_read(c + 2, CAM_REG_SAMPLES, samples[c], clean);
      ring_read(c + 2, CAM_REG_SAMPLE_CYCLES, cycles[c], clean);
      ring_read(c + 2, CAM_REG_ITERATION_MAX, iteration_max[c], clean);
      samples_sum += samples[c];
      cycles_sum += cycles[c];
    end
    ring_read(NODE_TOP, REG_UPDATE_MAX, update_max, clean);
    lane_rate = (cycles_sum == 0) ? 0.0 : real'(samples_sum) / (real'(lanes) * real'(cycles_sum));
    $display("FIGURE lane_rate %0.4f", lane_rate);
    $display("FIGURE iteration_cycles %0d", iteration_max[0][15:0]);
    $display("FIGURE update_cycles %0d", update_max[15:0]);
    for (int c = 0; c < 4; c++) begin
      $display("u_cam%0d SAMPLES %0d SAMPLE_CYCLES %0d ITERATION_MAX %0d", c, samples[c], cycles[c], iteration_max[c][15:0]);
    end
    if (lane_rate < 0.8) begin
      fail($sformatf("lane_rate %0.4f is below 0.8", lane_rate));
    end
    if (iteration_max[0][15:0] > 640 || iteration_max[0][15:0] == 0) begin
      fail($sformatf("iteration_cycles %0d is outside 1 to 640", iteration_max[0][15:0]));
    end
    if (update_max[15:0] > 100 || update_max[15:0] == 0) begin
      fail($sformatf("update_cycles %0d is outside 1 to 100", update_max[15:0]));
    end
  endtask

  // the power window opens 100 cycles after the last ready falls at the end of a frame load
  task automatic arm_power_window();
    int fall;
    realtime fall_time;
    wait_until(UNTIL_HELD, 0, 40000);

    // the monitor records a fall at the edge after it
    wait_core(1);
    fall = cam_ready_fall_cycle[0];
    fall_time = cam_ready_fall_time[0];
    for (int c = 1; c < 4; c++) begin
      if (cam_ready_fall_cycle[c] > fall) begin
        fall = cam_ready_fall_cycle[c];
        fall_time = cam_ready_fall_time[c];
      end
    end
    power_misses = 0;
    power_from_cycle = fall + 100;
    power_to_cycle = fall + 450;
    $display("FIGURE power_from_ns %0.2f", fall_time + 100.0 * core_period);
    $display("FIGURE power_to_ns %0.2f", fall_time + 450.0 * core_period);
  endtask

  // runs
  function automatic void settings(string name);
    watchdog_ns = 150000.0;
    stream_gap_percent = 0;
    record_gap_percent = 0;
    pose_ready_mode = POSE_READY_HIGH;
    pose_ready_percent = 100;
    if (name != "workload" && name != "pose_stall") begin
      stream_gap_percent = 4;
      record_gap_percent = 4;
      pose_ready_mode = POSE_READY_RANDOM;
      pose_ready_percent = 70;
    end
  endfunction

  task automatic run_workload();
    set_run(1'b1);
    expect_poses(0, expect_count);
    send_keyframe("kf0.hex");
    wait_switch();
    start_frame(0, 0);
    wait_until(UNTIL_STREAMS, 0, 40000);
    arm_power_window();
    load_keyframe("kf1.hex");
    queue_records(0, record_count);
    send_frame(1, 1);
    send_frame(2, 2);
    send_frame(3, 3);
    wait_until(UNTIL_POSES, expect_count, 60000);
  endtask

  task automatic run_keyframes();
    set_run(1'b1);
    expect_poses(0, expect_count);
    send_keyframe("kf0.hex");
    wait_switch();
    send_frame(0, 0);
    wait_until(UNTIL_POSES, 1, 20000);

    // five malformed keyframes change nothing but the reject flag
    send_keyframe("kf1.hex");
    wait_core(20);
    expect_status(KEYFRAME_REJECTED, 1'b1, "keyframe_rejected after the malformed keyframes");
    send_frame(1, 1);
    wait_until(UNTIL_POSES, 2, 20000);

    send_keyframe("kf2.hex");
    wait_switch();
    send_frame(2, 2);
    send_frame(3, 3);
    wait_until(UNTIL_POSES, expect_count, 20000);
  endtask

  task automatic run_small_keyframes();
    set_run(1'b1);
    expect_poses(0, expect_count);
    send_keyframe("kf0.hex");
    wait_switch();
    send_frame(0, 0);
    wait_until(UNTIL_POSES, 1, 20000);
    expect_register(NODE_TOP, REG_STATUS, 32'h6, 32'h6, "degenerate and keyframe_active after a keyframe of one record");
    send_keyframe("kf1.hex");
    wait_switch();
    send_frame(1, 1);
    wait_until(UNTIL_POSES, 2, 20000);
    expect_register(NODE_TOP, REG_STATUS, 32'h6, 32'h6, "degenerate and keyframe_active after a keyframe of five records");

    // damping for the keyframe of one camera
    set_run(1'b0);
    write_configuration("ring1.hex");
    set_run(1'b1);
    send_keyframe("kf2.hex");
    wait_switch();
    send_frame(2, 2);
    wait_until(UNTIL_POSES, expect_count, 20000);
    expect_status(DEGENERATE, 1'b0, "degenerate after a keyframe of one camera with damping");
  endtask

  // every camera streams its own list at once; camera 1 starts with a short and a long frame
  task automatic run_frames();
    set_run(1'b1);
    expect_poses(0, expect_count);
    send_keyframe("kf0.hex");
    wait_switch();
    for (int c = 0; c < 4; c++) begin
      if (c == 1) begin
        queue_stream(1, 0, 250, 1501, 1500);
        queue_stream(1, 1, 251, 3101, 3100);
      end
      for (int frame = 0; frame <= 6; frame++) begin
        if ((c == 1 && frame >= 2 && frame != 4) || (c != 1 && (c == 3 || frame != 4))) begin
          queue_stream(c, frame, (250 + frame) % 256, BEATS, BEATS - 1);
        end
      end
    end
    wait_until(UNTIL_POSES, expect_count - 1, 60000);
    wait_until(UNTIL_STREAMS, 0, 20000);

    // numbers 128 apart release every partition, and camera 2 sends its next frame only once the others hold theirs
    for (int c = 0; c < 4; c++) begin
      queue_stream(c, 5, (c == 2) ? 1 : 129, BEATS, BEATS - 1);
      if (c != 2) begin
        queue_stream(c, 6, 1, BEATS, BEATS - 1);
      end
    end
    wait_until(UNTIL_STREAMS, 0, 40000);
    wait_core(200);
    if (poses_taken != expect_count - 1 || pose_valid === 1'b1 || cam_ready[2] !== 1'b1) begin
      fail($sformatf("camera 2 was released and has not sent its next frame, so nothing may be tracked: %s", port_values()));
    end
    queue_stream(2, 6, 1, BEATS, BEATS - 1);
    wait_until(UNTIL_POSES, expect_count, 40000);
    wait_until(UNTIL_STREAMS, 0, 20000);
    frame_dropped_expected = 4'b0010;
  endtask

  task automatic run_pose_stall();
    int start;
    set_run(1'b1);
    expect_poses(0, expect_count);
    send_keyframe("kf0.hex");
    wait_switch();
    pose_ready_mode = POSE_READY_LOW;
    send_frame(0, 0);
    send_frame(1, 1);
    wait_until(UNTIL_HELD, 0, 40000);
    start = core_cycle;
    while (core_cycle - start < 3000) begin
      @(negedge core_clk);
      if (cam_ready !== 4'b0000 || pose_valid !== 1'b1) begin
        fail($sformatf("with pose_ready low the next frame must wait and the pose must hold: %s", port_values()));
        break;
      end
    end
    pose_ready_mode = POSE_READY_HIGH;
    wait_until(UNTIL_POSES, expect_count, 20000);
  endtask

  // the keyframe twice in a row, so a header beat follows rec_last at once; the second switch gives the same rows and rig pose
  task automatic run_conflicts();
    set_run(1'b1);
    expect_poses(0, expect_count);
    load_keyframe("kf0.hex");
    queue_records(0, record_count);
    queue_records(0, record_count);
    switch_target = switch_reads + 2;
    wait_until(UNTIL_RECORDS, 0, 40000);
    wait_switch();
    send_frame(0, 0);
    wait_until(UNTIL_POSES, expect_count, 20000);
  endtask

  // BIST results across a core reset of the shortest length, with ring_rst_n high
  task automatic bist_then_core_reset();
    poll_stopped();
    ring_write(NODE_TOP, REG_CONTROL, 32'h2);
    poll_status(BIST_DONE, 1'b1, 4000, "bist_done");
    bist_requested = 1'b0;
    bist_failed = (record_fail_expected != 2'b00);
    for (int c = 0; c < 4; c++) begin
      bist_failed |= (bank_fail_expected[c] != 8'h00);
    end
    expect_register(NODE_TOP, REG_STATUS, {26'h0, bist_failed, 5'h11}, 32'hFB, "STATUS after BIST");
    expect_register(NODE_TOP, REG_BIST_FAIL, {30'h0, record_fail_expected}, 32'h3, "BIST_FAIL after BIST");
    for (int c = 0; c < 4; c++) begin
      expect_register(c + 2, CAM_REG_STATUS, 32'h2, 32'h3, "STATUS after BIST");
      expect_register(c + 2, CAM_REG_BIST_FAIL, {24'h0, bank_fail_expected[c]}, 32'hFF, "BIST_FAIL after BIST");
    end

    // the top's results are cleared with the held data, each partition's BIST_FAIL is kept
    apply_reset(RESET_CORE, 1'b0);
    poll_stopped();
    expect_cleared("after a core reset that follows BIST");
    for (int c = 0; c < 4; c++) begin
      expect_register(c + 2, CAM_REG_STATUS, 32'h0, 32'h3, "STATUS after a core reset that follows BIST");
      expect_register(c + 2, CAM_REG_BIST_FAIL, {24'h0, bank_fail_expected[c]}, 32'hFF,
                      "BIST_FAIL after a core reset that follows BIST");
    end
    flush_streams();
    wait_until(UNTIL_STREAMS, 0, 1000);
  endtask

  // BIST and a core reset, then JAC_SHIFT written again between frames of one keyframe
  task automatic run_restarts();
    bist_then_core_reset();
    set_run(1'b1);
    expect_poses(0, expect_count);
    send_keyframe("kf0.hex");
    wait_switch();
    for (int f = 0; f < 4; f++) begin
      start_frame(f, f);
    end
    wait_until(UNTIL_POSES, 4, 40000);
    wait_until(UNTIL_STREAMS, 0, 1000);

    set_run(1'b0);
    write_configuration("ring1.hex");
    set_run(1'b1);
    expect_status(KEYFRAME_ACTIVE, 1'b1, "keyframe_active after JAC_SHIFT was written again");

    // the rig swings back through pool frames 4, 5, 6, 5, 4 and 3
    for (int f = 0; f < 6; f++) begin
      start_frame((f < 3) ? 4 + f : 8 - f, 4 + f);
    end
    wait_until(UNTIL_POSES, expect_count, 60000);
    wait_until(UNTIL_STREAMS, 0, 1000);
  endtask

  // a keyframe taken from cut parts would be active once its switch had time to end
  task automatic expect_no_keyframe(input string what);
    wait_core(SWITCH_CYCLES_PER_RECORD * record_count + 1000);
    expect_register(NODE_TOP, REG_STATUS, 32'h0, 32'h42, what);
  endtask

  // resets in the middle of traffic; every cut keyframe is sent under another tag
  task automatic reset_mid_keyframe(input int kind, input logic [7:0] tag);
    load_keyframe("kf0.hex");
    retag_keyframe(tag);
    queue_records(0, record_count);
    wait (record_index >= record_count / 2);
    apply_reset(kind, 1'b1);
    wait_until(UNTIL_RECORDS, 0, 20000);
    resume_run(kind);
    expect_no_keyframe("keyframe_active and keyframe_rejected after the rest of a keyframe cut by the reset");
  endtask

  task automatic reset_mid_switch(input int kind, input logic [7:0] tag);
    load_keyframe("kf0.hex");
    retag_keyframe(tag);
    queue_records(0, record_count);
    wait_until(UNTIL_RECORDS, 0, 20000);
    wait_core(3 * record_count);
    if (rec_ready !== 1'b0) begin
      fail("the keyframe switch was over before the reset, so the reset did not cut it");
    end
    apply_reset(kind, 1'b0);
    resume_run(kind);
    expect_no_keyframe("keyframe_active and keyframe_rejected after a reset during the only keyframe switch");
  endtask

  // beat 1,001 of camera 1 is offered in the cycle the reset is asserted and held through it
  task automatic reset_mid_frame(input int kind, input int frame, input int number);
    start_frame(frame, number);
    wait (cam_index[1] >= 1001);
    apply_reset(kind, 1'b1);
    wait_until(UNTIL_STREAMS, 0, 40000);
    resume_run(kind);
    wait_core(100);
    expect_no_drop("frame_dropped after the rest of a frame cut by the reset, which the partition discards");
  endtask

  task automatic reset_mid_iteration(input int kind, input logic [7:0] tag, input int frame, input int number);
    load_keyframe("kf0.hex");
    retag_keyframe(tag);
    queue_records(0, record_count);
    wait_switch();
    poll_status(KEYFRAME_ACTIVE, 1'b1, 4000, "keyframe_active");
    send_frame(frame, number);
    wait_until(UNTIL_HELD, 0, 40000);
    wait_core(60);
    if (pose_valid !== 1'b0) begin
      fail("the frame was over before the reset, so the reset did not cut an iteration");
    end
    apply_reset(kind, 1'b0);
    resume_run(kind);
    wait_core(50);
    expect_status(KEYFRAME_ACTIVE, 1'b0, "keyframe_active after a reset during tracking");
  endtask

  // a ring read while the core, or both domains, are reset
  task automatic reset_mid_packet(input int kind);
    logic [31:0] value;
    bit clean;
    int id;
    int result;
    id = ring_push({4'h1, 4'(NODE_TOP)}, REG_ID, 32'h0);
    wait (ring_cycle > 0 && ring_parsed > id);
    repeat (3) @(posedge ring_clk);
    apply_reset(kind, 1'b0);
    ring_wait(id, result, value);
    if (kind == RESET_CORE) begin
      judge_read(NODE_TOP, REG_ID, value, result == PACKET_CLEAN, TOP_ID, 32'hFFFF_FFFF, "ID during a core reset");
    end
    else if (result == PACKET_CLEAN) begin
      fail("the bench meant to cut a ring packet with the ring reset but did not");
    end
    resume_run(kind);
    check_register(NODE_TOP, REG_ID, value);
  endtask

  // the run bit crosses to the core and the core copies the configuration
  task automatic reset_across_run(input int kind, input int offset);
    logic [31:0] value;
    int id;
    int result;
    set_run(1'b0);
    id = ring_push({4'h2, 4'(NODE_TOP)}, REG_CONTROL, 32'h1);
    wait (ring_parsed > id);
    repeat (8) @(posedge ring_clk);
    repeat (offset) @(negedge core_clk);
    apply_reset(kind, 1'b1);
    ring_wait(id, result, value);

    // a write that lands during the reset may be refused, so run is learned from the register
    top_known[REG_CONTROL] = 32'h0;
    check_register(NODE_TOP, REG_CONTROL, value);
    top_value[REG_CONTROL] = value & 32'h3;
    top_known[REG_CONTROL] = 32'h3;
    if (value[1] !== 1'b0) begin
      fail($sformatf("CONTROL reads %08h after a run write, bist was never requested", value));
    end
    if (value[0] === 1'b1) begin
      poll_status(STOPPED, 1'b0, 400, "stopped with run set");
    end
    else begin
      poll_stopped();
    end
  endtask

  // the write lands at the top node about 8 ring cycles after its header and reaches the core
  // through the synchronizer; a ring reset can only be swept in whole ring cycles
  task automatic sweep_run_transfer(input int kind);
    if (kind == RESET_RING) begin
      for (int offset = 0; offset <= 80; offset += 10) begin
        reset_across_run(kind, offset);
      end
    end
    else begin
      for (int offset = 8; offset <= 24; offset++) begin
        reset_across_run(kind, offset);
      end
      for (int offset = 32; offset <= 128; offset *= 2) begin
        reset_across_run(kind, offset);
      end
    end
    set_run(1'b0);
    set_run(1'b1);
  endtask

  // a keyframe and a frame offered while the reset holds the ports closed; beats offered before reset edge 3 would be taken and lost
  task automatic reset_then_traffic(input int kind, input int frame, input int number);
    load_keyframe("kf0.hex");
    @(negedge core_clk);
    start_reset(kind);
    wait_core(RESET_ENTRY_EDGE + 1);
    queue_records(0, record_count);
    start_frame(frame, number);
    wait_reset();
    wait_until(UNTIL_RECORDS, 0, 20000);
    wait_until(UNTIL_STREAMS, 0, 40000);
    resume_run(kind);
  endtask

  task automatic reset_sequence(input int kind);
    set_run(1'b1);
    reset_mid_keyframe(kind, 8'hE1);
    reset_mid_switch(kind, 8'hE2);
    reset_mid_frame(kind, 0, 200);
    reset_mid_iteration(kind, 8'hE4, 1, 201);
    reset_mid_packet(kind);
    sweep_run_transfer(kind);
    expect_poses(0, expect_count);
    reset_then_traffic(kind, 2, 202);
    wait_switch();
    send_frame(0, 0);
    wait_until(UNTIL_POSES, expect_count, 40000);
  endtask

  // ring reset alone
  task automatic ring_reset_lost_write();
    logic [31:0] value;
    logic [31:0] echo;
    int id;
    int result;
    id = ring_push({4'h2, 4'(NODE_TOP)}, REG_HUBER, ~top_value[REG_HUBER]);
    wait (ring_parsed > id);
    @(posedge ring_clk);
    ring_reset(RING_RESET_CYCLES);
    ring_wait(id, result, echo);
    check_register(NODE_TOP, REG_HUBER, value);
  endtask

  task automatic ring_reset_held_packet();
    int id;
    int result;
    logic [31:0] data;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    id = ring_push({4'h1, 4'(NODE_TOP)}, REG_ID, 32'hC3A5_5A3C);
    repeat (16) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    shadow_after_ring_reset();
    ring_wait(id, result, data);
    if (result != PACKET_HELD) begin
      fail("the bench meant to pass a whole packet through the ring reset but did not");
    end
  endtask

  task automatic run_reset_ring();
    ring_reset_lost_write();
    ring_reset_held_packet();
    poll_stopped();
    set_run(1'b1);
    expect_poses(0, expect_count);

    // keyframe load and switch go on through the ring reset
    load_keyframe("kf0.hex");
    queue_records(0, record_count);
    wait (record_index >= record_count / 2);
    apply_reset(RESET_RING, 1'b1);
    wait_until(UNTIL_RECORDS, 0, 20000);
    resume_run(RESET_RING);
    wait_core(3 * record_count);
    if (rec_ready !== 1'b0) begin
      fail("the keyframe switch was over before the ring reset");
    end
    apply_reset(RESET_RING, 1'b0);
    poll_stopped();
    expect_status(KEYFRAME_ACTIVE, 1'b1, "keyframe_active after a ring reset during the switch");
    set_run(1'b1);

    // a frame load cut by the ring reset is tracked once run is set again
    start_frame(0, 0);
    wait (cam_index[1] >= 1001);
    apply_reset(RESET_RING, 1'b1);
    wait_until(UNTIL_STREAMS, 0, 40000);
    wait_core(200);
    if (poses_taken != 0 || pose_valid === 1'b1) begin
      fail("a frame was tracked while run was clear");
    end
    resume_run(RESET_RING);
    wait_until(UNTIL_POSES, 1, 40000);

    // a ring reset during tracking: the frame is finished without run
    send_frame(1, 1);
    wait_until(UNTIL_HELD, 0, 40000);
    wait_core(60);
    apply_reset(RESET_RING, 1'b0);
    wait_until(UNTIL_POSES, 2, 40000);
    poll_stopped();

    sweep_run_transfer(RESET_RING);
    send_frame(2, 2);
    wait_until(UNTIL_POSES, expect_count, 40000);
  endtask

  // BIST
  task automatic expect_partition_bist_busy();
    int nodes [$];
    logic [7:0] addresses [$];
    logic [3:0] busy_seen;
    int start;
    for (int c = 0; c < 4; c++) begin
      nodes.push_back(c + 2);
      addresses.push_back(CAM_REG_STATUS);
    end
    busy_seen = 4'b0000;
    start = ring_cycle;
    while (busy_seen != 4'b1111) begin
      for (int c = 0; c < 4; c++) begin
        cam_known[c][CAM_REG_STATUS] = 32'h0;
      end
      check_list(nodes, addresses);
      for (int c = 0; c < 4; c++) begin
        busy_seen[c] |= (cam_value[c][CAM_REG_STATUS][CAM_BIST_BUSY] === 1'b1);
      end
      if (ring_cycle - start > 1000) begin
        fail($sformatf("bist_busy did not read 1 in every partition within 1000 ring cycles of the BIST request (seen %b)", busy_seen));
        break;
      end
    end
  endtask

  task automatic run_bist();
    int half;

    // refused while run is high, and while the core has not stopped after run was cleared
    set_run(1'b1);
    write_and_check(REG_CONTROL, 32'h3, WRITE_REFUSED, "run and bist together");
    expect_status(BIST_BUSY, 1'b0, "bist_busy after a refused request");
    set_run(1'b0);
    send_keyframe("kf0.hex");
    ring_write(NODE_TOP, REG_CONTROL, 32'h1);
    ring_write(NODE_TOP, REG_CONTROL, 32'h0);
    write_and_check(REG_CONTROL, 32'h2, WRITE_REFUSED, "bist before the core stopped");
    write_and_check(REG_CONTROL, 32'h1, WRITE_REFUSED, "run before the core stopped");
    if (rec_ready !== 1'b0) begin
      fail("the keyframe switch ended before the refused writes were judged");
    end
    poll_stopped();
    expect_status(KEYFRAME_ACTIVE, 1'b1, "keyframe_active after a switch that outlived run");

    // a keyframe cut by BIST: the header beats and half of the records
    load_keyframe("kf0.hex");
    retag_keyframe(8'hE5);
    half = record_count / 2;
    queue_records(0, half);
    wait_until(UNTIL_RECORDS, 0, 20000);

    // beats offered during BIST wait for it; the frame is then discarded and the records dropped
    ring_write(NODE_TOP, REG_CONTROL, 32'h2);
    hold_ready_from = core_cycle + 10;
    hold_ready_to = core_cycle + 2000;
    queue_records(half, record_count - half);
    start_frame(0, 0);
    poll_status(BIST_BUSY, 1'b1, 400, "bist_busy after the BIST request");
    expect_partition_bist_busy();
    poll_status(BIST_DONE, 1'b1, 4000, "bist_done");
    bist_requested = 1'b0;
    bist_failed = (record_fail_expected != 2'b00);
    for (int c = 0; c < 4; c++) begin
      bist_failed |= (bank_fail_expected[c] != 8'h00);
    end
    expect_register(NODE_TOP, REG_STATUS, {26'h0, bist_failed, 5'h11}, 32'hFB, "STATUS after BIST");
    expect_register(NODE_TOP, REG_CONTROL, 32'h0, 32'h3, "CONTROL after BIST");
    expect_register(NODE_TOP, REG_BIST_FAIL, {30'h0, record_fail_expected}, 32'h3, "BIST_FAIL, the failing record SRAMs");
    for (int c = 0; c < 4; c++) begin
      expect_register(c + 2, CAM_REG_STATUS, 32'h2, 32'h3, "STATUS after BIST");
      expect_register(c + 2, CAM_REG_BIST_FAIL, {24'h0, bank_fail_expected[c]}, 32'hFF, "BIST_FAIL, the failing banks");
    end
    wait_until(UNTIL_STREAMS, 0, 40000);
    wait_until(UNTIL_RECORDS, 0, 20000);

    // a second BIST: BIST_FAIL keeps the first result until the second one is captured
    poll_stopped();
    watch_bist({30'h0, record_fail_expected}, 4000);
    bist_requested = 1'b0;
    poll_stopped();
    expect_register(NODE_TOP, REG_STATUS, {26'h0, bist_failed, 5'h11}, 32'hFB, "STATUS after the second BIST");
    expect_register(NODE_TOP, REG_BIST_FAIL, {30'h0, record_fail_expected}, 32'h3, "BIST_FAIL after the second BIST");
    flush_streams();
    wait_until(UNTIL_STREAMS, 0, 1000);

    // with run set the rest of the cut keyframe still gives no switch, and the first whole keyframe after BIST is kept
    expect_poses(0, expect_count);
    poll_stopped();
    set_run(1'b1);
    expect_no_keyframe("keyframe_active and keyframe_rejected after the rest of a keyframe cut by BIST");
    send_keyframe("kf0.hex");
    wait_switch();
    send_frame(1, 1);
    wait_until(UNTIL_POSES, expect_count, 40000);
  endtask

  // registers
  function automatic logic [31:0] pattern(logic [7:0] address, bit invert);
    logic [31:0] value;
    value = 32'h5A0F_C396 ^ {address, ~address, address, ~address};
    return invert ? ~value : value;
  endfunction

  task automatic run_registers();
    logic [7:0] configuration [$];
    logic [7:0] addresses [$];
    logic [7:0] unmapped [$];
    logic [7:0] read_only [$];
    logic [31:0] values [$];
    logic [31:0] value;
    bit clean_dummy;
    for (int a = 0; a < 256; a++) begin
      if (is_configuration(a[7:0])) begin
        configuration.push_back(a[7:0]);
      end
    end

    // a quiet core after the reset
    top_value[REG_STATUS] = 32'h1;
    top_known[REG_STATUS] = 32'hFF;
    top_value[REG_FRAMES] = 32'h0;
    top_known[REG_FRAMES] = 32'hFF;
    top_value[REG_UPDATE_MAX] = 32'h0;
    top_known[REG_UPDATE_MAX] = 32'hFFFF;

    // the configuration of the case reads back, then two patterns
    check_many(NODE_TOP, configuration);
    for (int pass = 0; pass < 2; pass++) begin
      values.delete();
      foreach (configuration[i]) begin
        values.push_back(pattern(configuration[i], pass[0]));
      end
      write_many(NODE_TOP, configuration, values);
      check_many(NODE_TOP, configuration);
    end

    // unmapped addresses read 0 and ignore writes
    unmapped = '{8'h0D, 8'h0E, 8'h0F, 8'h19, 8'h1F, 8'h29, 8'h2A, 8'h39, 8'h3F, 8'h49, 8'h4F, 8'h50, 8'h5F, 8'h80, 8'hA5, 8'hFF};
    values.delete();
    foreach (unmapped[i]) begin
      values.push_back(32'hFFFF_FFFF);
    end
    write_many(NODE_TOP, unmapped, values);
    check_many(NODE_TOP, unmapped);

    // read-only registers of the top keep their value
    read_only = '{REG_ID, REG_STATUS, REG_FRAMES, REG_COST, REG_COUNT, REG_BIST_FAIL, REG_UPDATE_MAX};
    for (int a = REG_COST; a <= REG_BIST_FAIL; a++) begin
      top_known[a] = 32'h0;
    end
    check_many(NODE_TOP, read_only);
    for (int a = REG_COST; a <= REG_BIST_FAIL; a++) begin
      ring_read(NODE_TOP, a[7:0], top_value[a], clean_dummy);
      top_known[a] = 32'hFFFF_FFFF;
    end
    values.delete();
    foreach (read_only[i]) begin
      values.push_back(~top_value[read_only[i]]);
    end
    write_many(NODE_TOP, read_only, values);
    check_many(NODE_TOP, read_only);

    // partition registers are read only
    for (int c = 0; c < 4; c++) begin
      addresses.delete();
      for (int a = 0; a < 8; a++) begin
        addresses.push_back(a[7:0]);
      end
      addresses.push_back(8'hFF);
      check_many(c + 2, addresses);
      for (int a = 0; a < 8; a++) begin
        cam_known[c][a] = 32'hFFFF_FFFF;
      end
      values.delete();
      foreach (addresses[i]) begin
        values.push_back((addresses[i] < 8) ? ~cam_value[c][addresses[i]] : 32'hFFFF_FFFF);
      end
      write_many(c + 2, addresses, values);
      check_many(c + 2, addresses);
      for (int a = 1; a < 6; a++) begin
        cam_known[c][a] = 32'h0;
      end
    end

    // run and bist together are refused
    write_and_check(REG_CONTROL, 32'h3, WRITE_REFUSED, "run and bist together");
    expect_register(NODE_TOP, REG_STATUS, 32'h1, 32'hFF, "STATUS after a refused run and bist");

    // while run is high, configuration and bist are refused
    set_run(1'b1);
    poll_status(STOPPED, 1'b0, 400, "stopped with run set");
    values.delete();
    foreach (configuration[i]) begin
      values.push_back(pattern(configuration[i], 1'b0));
    end
    write_many(NODE_TOP, configuration, values);
    check_many(NODE_TOP, configuration);
    write_and_check(REG_CONTROL, 32'h3, WRITE_REFUSED, "run and bist together while running");
    expect_status(BIST_BUSY, 1'b0, "bist_busy after bist was refused");
    set_run(1'b0);
    write_configuration("ring.hex");

    // run set and cleared again by the next packet, before the core has stopped
    addresses = '{REG_CONTROL, REG_CONTROL};
    values = '{32'h1, 32'h0};
    write_many(NODE_TOP, addresses, values);
    poll_stopped();
    expect_register(NODE_TOP, REG_STATUS, 32'h1, 32'hFF, "STATUS after run was set and cleared at once");

    // run cleared during a keyframe switch: writes are refused until stopped is set
    if (expect_count > 0) begin
      send_keyframe("kf0.hex");
      wait_core(200);
      if (rec_ready !== 1'b0) begin
        fail("rec_ready must stay low while the store holds a keyframe that the switch has not read");
      end
      expect_status(KEYFRAME_ACTIVE, 1'b0, "keyframe_active before run was set");
      ring_write(NODE_TOP, REG_CONTROL, 32'h1);
      ring_write(NODE_TOP, REG_CONTROL, 32'h0);
      write_and_check(REG_HUBER, ~top_value[REG_HUBER], WRITE_REFUSED, "configuration before the core stopped");
      write_and_check(REG_CONTROL, 32'h1, WRITE_REFUSED, "run before the core stopped");
      if (rec_ready !== 1'b0) begin
        fail("the keyframe switch ended before the refused writes were judged");
      end
      poll_stopped();
      expect_status(KEYFRAME_ACTIVE, 1'b1, "keyframe_active after a switch that outlived run");
      value = top_value[REG_HUBER];
      write_and_check(REG_HUBER, ~value, WRITE_ACCEPTED, "configuration after the core stopped");
      write_and_check(REG_HUBER, value, WRITE_ACCEPTED, "configuration after the core stopped");
      set_run(1'b1);
      expect_poses(0, expect_count);
      send_frame(0, 0);
      wait_until(UNTIL_POSES, expect_count, 40000);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    case_dir = {cases, "/", test};
    rng = 32'h9E37_79B9 ^ seed;
    errors = 0;
    core_cycle = 0;
    ring_cycle = 0;
    armed = 1'b0;
    reset_edges = 0;
    release_edges = 0;
    reset_settled = 1'b0;
    reset_reported = 1'b0;
    power_from_cycle = -1;
    power_to_cycle = -1;
    hold_ready_from = -1;
    hold_ready_to = -1;
    ring_parse_position = 0;
    ring_parsed = 0;
    ring_requested = 0;
    for (int m = 0; m < RING_SLOTS; m++) begin
      ring_reset_at[m] = 1'b1;
      ring_packet_at[m] = -1;
    end
    for (int p = 0; p < PACKET_SLOTS; p++) begin
      packet_id[p] = -1;
    end
    for (int t = 0; t < 256; t++) begin
      keyframe_known[t] = 1'b0;
      keyframe_ambiguous[t] = 1'b0;
    end
    cam_trackable = 4'b0000;
    frame_dropped_expected = 4'b0000;
    cams_streaming = 0;
    records_sending = 0;
    poses_taken = 0;
    iterations_shadow = 1;
    lanes = 1;
    switch_reads = 0;
    rec_switch_pending = 1'b0;
    waiting = 1'b0;
    agent_busy = 1'b0;
    settings(test);
    expect_faults();
    shadow_init();
    report_start();
    drive_idle();
    load_expect();
    bring_up();
    case (test)
      "workload": run_workload();
      "keyframes": run_keyframes();
      "small_keyframes": run_small_keyframes();
      "frames": run_frames();
      "pose_stall": run_pose_stall();
      "conflicts": run_conflicts();
      "restarts": run_restarts();
      "reset_core": reset_sequence(RESET_CORE);
      "reset_ring": run_reset_ring();
      "reset_both": reset_sequence(RESET_BOTH);
      "bist": run_bist();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test));
    endcase
    final_checks();
    if (test == "workload") begin
      report_figures();
    end
    finish_run();
  end

endmodule
