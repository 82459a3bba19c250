module tb_stream_slice;

  parameter int WIDTH = 73;

  localparam int SEQUENCE_BITS = (WIDTH < 16) ? WIDTH : 16;
  localparam int WORDS = (WIDTH + 31) / 32;
  localparam int LONG_STALL = 32;
  localparam int FULL_RATE_RUN = 500;
  localparam int REPORTED_ERRORS = 20;
  localparam int WATCHDOG_CYCLES = 100000;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // slice
  logic             rst_n = 1'b1;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;
  logic             empty;

  trk_stream_slice #(
    .WIDTH (WIDTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .empty     (empty)
  );

  // errors
  int errors = 0;
  int unsigned edges = 0;

  int unsigned failures [string];

  function automatic void fail(input string check, input string detail);
    errors++;
    if (failures.exists(check)) begin
      failures[check] = failures[check] + 1;
    end else begin
      failures[check] = 1;
    end
    if (errors <= REPORTED_ERRORS) begin
      $display("ERROR edge %0d: %s: %s", edges, check, detail);
    end
  endfunction

  function automatic void report_failures();
    foreach (failures[check]) begin
      $display("failed %0d  %s", failures[check], check);
    end
  endfunction

  // random numbers, the same sequence in every simulator for one seed
  int unsigned random_state = 32'h1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic bit random_percent(input int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [WIDTH-1:0] random_data();
    logic [WORDS*32-1:0] bits;
    for (int i = 0; i < WORDS; i++) begin
      bits[i*32 +: 32] = random_word();
    end
    return bits[WIDTH-1:0];
  endfunction

  // coverage of the situations each run must reach
  int unsigned hits [string];
  string       required [$];

  function automatic void cover_point(input string name);
    if (hits.exists(name)) begin
      hits[name] = hits[name] + 1;
    end else begin
      hits[name] = 1;
    end
  endfunction

  // outputs seen in the cycle before each edge
  logic             seen_in_ready;
  logic             seen_out_valid;
  logic [WIDTH-1:0] seen_out_data;
  logic             seen_empty;

  // reference queue
  typedef struct {
    logic [WIDTH-1:0] data;
    int unsigned      taken;
  } beat_t;

  beat_t       held [$];
  bit          checking = 1'b0;
  bit          in_reset = 1'b0;
  bit          reset_last_edge = 1'b0;
  bit          in_taken = 1'b0;
  int unsigned reset_length = 0;
  int unsigned since_release = 0;
  int unsigned accepted = 0;
  int unsigned delivered = 0;
  int unsigned dropped = 0;
  int unsigned latency_min = 0;
  int unsigned latency_max = 0;
  int unsigned stall_run = 0;
  int unsigned flow_run = 0;
  logic [WIDTH-1:0] seen_zero = '0;
  logic [WIDTH-1:0] seen_one = '0;

  // Inputs never move near an edge, so they are read here directly, while the outputs
  // come from the copy taken in the cycle, which rule 1 holds equal up to the edge.
  always @(posedge clk) begin
    int unsigned count;
    bit          take;
    bit          give;
    beat_t       oldest;

    edges++;
    count = held.size();
    take = checking && in_valid && seen_in_ready;
    give = checking && seen_out_valid && out_ready;

    if (checking) begin
      if (since_release == 1 && rst_n && in_valid && !seen_in_ready) begin
        fail("rule 6 first beat after reset", "beat offered in the first cycle after reset was not taken");
      end

      // coverage
      if (count == 2 && !out_ready && in_valid) begin
        cover_point("stall while holding two");
      end
      if (count == 1 && !out_ready) begin
        cover_point("stall while holding one");
      end
      if (take && count == 0) begin
        cover_point("beat into an empty slice");
      end
      if (take && count == 1 && !give) begin
        cover_point("second beat taken");
      end
      if (take && give) begin
        cover_point("beat in and out at one edge");
      end
      if (give && count == 2) begin
        cover_point("beat out while holding two");
      end
      if (rst_n && !in_valid && seen_in_ready) begin
        cover_point("input gap");
      end
      if (rst_n && seen_out_valid && !out_ready && in_valid) begin
        stall_run++;
        if (stall_run == LONG_STALL) begin
          cover_point("long stall with a beat offered");
        end
      end else begin
        stall_run = 0;
      end
      if (rst_n && take && give) begin
        flow_run++;
        if (flow_run == FULL_RATE_RUN) begin
          cover_point("full rate run");
        end
      end else begin
        flow_run = 0;
      end
      if (!rst_n && !reset_last_edge) begin
        case (count)
          0: cover_point("reset while empty");
          1: cover_point("reset while holding one");
          default: cover_point("reset while holding two");
        endcase
      end
      if (!rst_n && take) begin
        cover_point("beat taken at a reset edge");
      end
      if (rst_n && reset_last_edge) begin
        if (reset_length == 1) begin
          cover_point("reset of one cycle");
        end else begin
          cover_point("reset of several cycles");
        end
      end
      if (since_release == 1 && take) begin
        cover_point("beat taken in the first cycle after reset");
      end

      // transfers
      if (give) begin
        if (held.size() == 0) begin
          fail("rule 3 beat from nothing", "a beat left a slice that holds none");
        end else begin
          oldest = held.pop_front();
          delivered++;
          if (seen_out_data !== oldest.data) begin
            fail("rule 3 order and data", $sformatf("beat out %h, oldest beat held %h", seen_out_data, oldest.data));
          end
          if (latency_min == 0 || edges - oldest.taken < latency_min) begin
            latency_min = edges - oldest.taken;
          end
          if (edges - oldest.taken > latency_max) begin
            latency_max = edges - oldest.taken;
          end
          seen_zero |= ~seen_out_data;
          seen_one |= seen_out_data;
        end
      end
      if (take) begin
        held.push_back('{data: in_data, taken: edges});
        accepted++;
      end
    end

    // reset
    if (!rst_n) begin
      dropped += held.size();
      if (held.size() > 0 && checking) begin
        cover_point("beats dropped by reset");
      end
      held.delete();
      checking = 1'b1;
      in_reset = 1'b1;
      reset_length = reset_last_edge ? reset_length + 1 : 1;
      since_release = 0;
    end else begin
      in_reset = 1'b0;
      if (checking) begin
        since_release++;
      end
    end
    reset_last_edge = !rst_n;
    in_taken = take;
  end

  // outputs against the reference queue after each edge (rules 2, 3 and 6), and held
  // until the next edge while every input moves (rule 1)
  always @(posedge clk) begin
    #1;
    seen_in_ready = in_ready;
    seen_out_valid = out_valid;
    seen_out_data = out_data;
    seen_empty = empty;
    if (checking) begin
      if ($isunknown({in_ready, out_valid, empty})) begin
        fail("known outputs", $sformatf("in_ready %b out_valid %b empty %b after reset", in_ready, out_valid, empty));
      end
      if (held.size() > 2) begin
        fail("rule 2 at most two beats", $sformatf("slice took %0d beats", held.size()));
      end
      if (in_ready !== (held.size() < 2 && !in_reset)) begin
        fail(in_reset ? "rule 6 in_ready after a reset edge" : "rule 2 in_ready",
          $sformatf("in_ready %b holding %0d", in_ready, held.size()));
      end
      if (out_valid !== (held.size() > 0)) begin
        fail(in_reset ? "rule 6 out_valid after a reset edge" : "rule 2 out_valid",
          $sformatf("out_valid %b holding %0d", out_valid, held.size()));
      end
      if (empty !== (held.size() == 0)) begin
        fail(in_reset ? "rule 6 empty after a reset edge" : "rule 2 empty",
          $sformatf("empty %b holding %0d", empty, held.size()));
      end
      if (held.size() > 0 && out_data !== held[0].data) begin
        fail("rule 3 out_data is the oldest beat", $sformatf("out_data %h, oldest beat held %h", out_data, held[0].data));
      end
    end
    repeat (8) begin
      #1;
      if (in_ready !== seen_in_ready || out_valid !== seen_out_valid || empty !== seen_empty
          || out_data !== seen_out_data) begin
        fail("rule 1 outputs held between edges", "an output moved while the inputs moved");
      end
    end
  end

  // protocol assertions
  assert property (@(posedge clk) checking && rst_n && out_valid && !out_ready |=> out_valid && out_data === $past(out_data))
    else fail("rule 4 stall", "offered beat dropped or changed while out_ready was low");

  assert property (@(posedge clk) !rst_n |=> !in_ready && !out_valid && empty)
    else fail("rule 6 cleared by a reset edge", "in_ready, out_valid or empty wrong after a reset edge");

  assert property (@(posedge clk) checking && rst_n && !$past(rst_n) |=> in_ready && empty)
    else fail("rule 6 ready after release", "in_ready low or not empty after the first edge out of reset");

  assert property (@(posedge clk) checking |-> empty === !out_valid)
    else fail("rule 2 empty against out_valid", "empty is not the complement of out_valid");

  assert property (@(posedge clk) checking && rst_n && in_valid && in_ready && out_valid && out_ready |=> in_ready && out_valid)
    else fail("rule 5 flow kept", "a beat in and a beat out, then in_ready or out_valid fell");

  assert property (@(posedge clk) checking && rst_n && empty && in_valid && in_ready |=> out_valid && out_data === $past(in_data))
    else fail("rule 3 offered after one edge", "beat taken into an empty slice not offered in the next cycle");

  assert property (@(posedge clk) checking && rst_n && out_valid && !out_ready && in_valid && in_ready |=> !in_ready)
    else fail("rule 2 ready falls when full", "in_ready high after a second beat was taken");

  // upstream and downstream
  logic [WIDTH-1:0] offer;
  int unsigned      sequence_number = 0;
  bit               loose_upstream = 1'b0;

  function automatic logic [WIDTH-1:0] next_beat();
    logic [WIDTH-1:0] beat;
    beat = random_data();
    sequence_number++;
    beat[SEQUENCE_BITS-1:0] = sequence_number[SEQUENCE_BITS-1:0] ^ beat[SEQUENCE_BITS-1:0];
    return beat;
  endfunction

  function automatic logic [WIDTH-1:0] idle_data();
    logic [WIDTH-1:0] data;
    bit               unknown;
    data = random_data();
    unknown = random_percent(25);
    return unknown ? 'x : data;
  endfunction

  // Every input is driven twice with random values inside the cycle and settles
  // 4.5 ns before the edge. The task starts and ends 1.5 ns after an edge.
  task automatic drive_cycle(input bit valid, input bit ready, input bit reset_n);
    logic [WIDTH-1:0] idle;
    logic [WIDTH-1:0] fresh;
    bit               change;
    bit               reset_glitch;

    repeat (2) begin
      #1;
      in_valid = random_percent(50);
      in_data = idle_data();
      out_ready = random_percent(50);
      change = random_percent(25);
      reset_glitch = random_percent(50);
      if (change) begin
        rst_n = reset_glitch;
      end
      #1;
    end
    idle = idle_data();
    in_valid = valid;
    in_data = valid ? offer : idle;
    out_ready = ready;
    rst_n = reset_n;
    @(posedge clk);
    #1.5;
    change = random_percent(50);
    fresh = next_beat();
    if (in_taken || (valid && !reset_n && change)) begin
      offer = fresh;
    end
  endtask

  // random traffic with the given duty cycles, in percent
  task automatic traffic(input int unsigned cycles, input int unsigned in_percent, input int unsigned out_percent);
    bit offering = 1'b0;
    bit withdraw;
    bit choice;
    bit ready;
    repeat (cycles) begin
      withdraw = random_percent(20);
      choice = random_percent(in_percent);
      if (!offering || (loose_upstream && withdraw)) begin
        offering = choice;
      end
      ready = random_percent(out_percent);
      drive_cycle(offering, ready, 1'b1);
      if (in_taken) begin
        offering = 1'b0;
      end
    end
  endtask

  task automatic hold_reset(input int unsigned cycles, input bit valid, input bit ready);
    repeat (cycles) begin
      drive_cycle(valid, ready, 1'b0);
    end
  endtask

  // empties the slice and checks that every beat taken came out
  task automatic drain();
    repeat (3) begin
      drive_cycle(1'b0, 1'b1, 1'b1);
    end
    if (held.size() != 0 || !empty) begin
      fail("rule 3 drained", $sformatf("%0d beats still held after draining, empty %b", held.size(), empty));
    end
  endtask

  // fills the slice to the given count with the output stalled
  task automatic fill(input int unsigned count);
    while (held.size() < count) begin
      drive_cycle(1'b1, 1'b0, 1'b1);
    end
    while (held.size() > count) begin
      drive_cycle(1'b0, 1'b1, 1'b1);
    end
  endtask

  // runs
  task automatic run_backpressure();
    required = '{"stall while holding two", "stall while holding one", "beat into an empty slice",
                 "second beat taken", "beat in and out at one edge", "beat out while holding two",
                 "input gap", "long stall with a beat offered"};
    hold_reset(2, 1'b0, 1'b0);
    traffic(600, 100, 25);
    traffic(600, 100, 50);
    traffic(600, 100, 75);
    traffic(600, 50, 50);
    traffic(600, 30, 90);
    traffic(600, 90, 10);

    // long stalls with the input held high
    repeat (8) begin
      int unsigned cycles;

      cycles = LONG_STALL + random_below(150);
      repeat (cycles) begin
        drive_cycle(1'b1, 1'b0, 1'b1);
      end
      cycles = 1 + random_below(12);
      traffic(cycles, 100, 100);
    end

    // alternating sides
    for (int i = 0; i < 400; i++) begin
      drive_cycle(i % 2 == 0, i % 3 != 0, 1'b1);
    end

    // an upstream that withdraws its beat
    loose_upstream = 1'b1;
    traffic(600, 60, 60);
    loose_upstream = 1'b0;
    drain();
  endtask

  task automatic run_throughput();
    int unsigned first_in;
    int unsigned first_out;
    required = '{"full rate run", "beat in and out at one edge", "beat taken in the first cycle after reset"};

    // from reset, both sides high, the first beat offered in the cycle that releases it
    hold_reset(2, 1'b0, 1'b1);
    drive_cycle(1'b1, 1'b1, 1'b1);
    first_in = accepted;
    first_out = delivered;
    latency_min = 0;
    latency_max = 0;
    repeat (1000) begin
      drive_cycle(1'b1, 1'b1, 1'b1);
    end
    if (accepted - first_in != 1000 || delivered - first_out != 999) begin
      fail("rule 5 rate from reset", $sformatf("over 1000 cycles %0d beats in and %0d out, expected 1000 and 999",
        accepted - first_in, delivered - first_out));
    end
    if (latency_min != 1 || latency_max != 1) begin
      fail("rule 5 latency", $sformatf("latency %0d to %0d cycles with both sides high, expected 1", latency_min, latency_max));
    end
    drain();

    // from a full slice
    fill(2);
    first_in = accepted;
    first_out = delivered;
    repeat (600) begin
      drive_cycle(1'b1, 1'b1, 1'b1);
    end
    if (accepted - first_in != 599 || delivered - first_out != 600) begin
      fail("rule 5 rate from full", $sformatf("over 600 cycles %0d beats in and %0d out, expected 599 and 600",
        accepted - first_in, delivered - first_out));
    end
    drain();

    // from one beat held, after a gap
    fill(1);
    first_in = accepted;
    first_out = delivered;
    repeat (600) begin
      drive_cycle(1'b1, 1'b1, 1'b1);
    end
    if (accepted - first_in != 600 || delivered - first_out != 600) begin
      fail("rule 5 rate holding one", $sformatf("over 600 cycles %0d beats in and %0d out, expected 600 each",
        accepted - first_in, delivered - first_out));
    end
    drain();
  endtask

  task automatic run_reset();
    int unsigned cycles;

    required = '{"reset while empty", "reset while holding one", "reset while holding two",
                 "reset of one cycle", "reset of several cycles", "beat taken in the first cycle after reset",
                 "beat taken at a reset edge", "beats dropped by reset"};

    // traffic on the start state, then a reset of one cycle
    cycles = 4 + random_below(8);
    traffic(cycles, 70, 50);
    hold_reset(1, 1'b1, 1'b0);

    // each count held, reset of one and of several cycles, beat offered throughout
    for (int count = 0; count <= 2; count++) begin
      for (int length = 1; length <= 4; length += 3) begin
        traffic(10, 70, 60);
        fill(count);
        hold_reset(length, 1'b1, 1'b0);
        drive_cycle(1'b1, 1'b0, 1'b1);
        drive_cycle(1'b1, 1'b0, 1'b1);
        if (held.size() != 1) begin
          fail("rule 6 one beat after release", $sformatf("holding %0d beats two cycles after reset, expected 1", held.size()));
        end
        traffic(10, 70, 60);
      end
    end

    // the output taken while reset is asserted
    fill(2);
    hold_reset(1, 1'b0, 1'b1);
    traffic(20, 70, 60);

    // random resets in mid-traffic, drawn one by one so that every simulator runs the same
    repeat (60) begin
      int unsigned in_percent;
      int unsigned out_percent;
      int unsigned length;
      bit          valid;
      bit          ready;
      bit          change;

      cycles = 1 + random_below(30);
      in_percent = 20 + random_below(81);
      out_percent = 20 + random_below(81);
      traffic(cycles, in_percent, out_percent);

      change = random_percent(50);
      length = 2 + random_below(5);
      if (change) begin
        length = 1;
      end
      valid = random_percent(70);
      ready = random_percent(50);
      hold_reset(length, valid, ready);

      change = random_percent(50);
      if (change) begin
        drive_cycle(1'b0, ready, 1'b1);
        drive_cycle(1'b1, !ready, 1'b1);
      end
    end
    traffic(100, 70, 60);
    drain();
  endtask

  // watchdog
  initial begin
    int unsigned limit;
    if (!$value$plusargs("watchdog=%d", limit)) begin
      limit = WATCHDOG_CYCLES;
    end
    repeat (limit) @(posedge clk);
    report_failures();
    $display("BENCH FAIL watchdog after %0d cycles", limit);
    $error("watchdog");
    $finish;
  end

  initial begin
    string test;
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
    offer = next_beat();
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    $display("test %s, width %0d, seed %0d", test, WIDTH, seed);

    @(posedge clk);
    #1.5;
    case (test)
      "backpressure": run_backpressure();
      "throughput": run_throughput();
      "reset": run_reset();
      default: fail("run name", $sformatf("no run named '%s'", test));
    endcase

    foreach (required[i]) begin
      if (!hits.exists(required[i])) begin
        fail("coverage", $sformatf("'%s' never reached", required[i]));
      end
    end
    for (int i = 0; i < WIDTH; i++) begin
      if (!seen_zero[i] || !seen_one[i]) begin
        fail("coverage", $sformatf("out_data bit %0d never carried both values", i));
        break;
      end
    end
    foreach (hits[name]) begin
      $display("cover %0d  %s", hits[name], name);
    end
    $display("edges %0d, beats taken %0d, delivered %0d, dropped by reset %0d", edges, accepted, delivered, dropped);
    report_failures();
    if (errors == 0 && delivered > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("stream slice bench failed");
    end
    $finish;
  end

endmodule
