`timescale 1ns / 1ps

module tb_registers;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  int   errors = 0;
  int   checks = 0;

  always #0.47 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #5 ring_clk = ~ring_clk;
  end

  logic core_rst_n;
  logic ring_rst_n;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  trk_reset_sync u_core_reset (
    .clk       (core_clk),
    .pin_rst_n (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  trk_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .pin_rst_n (ring_rst_n),
    .rst_n     (ring_rst_sync_n)
  );

  // ring side
  logic [7:0]            ring_in;
  logic [7:0]            ring_out;
  logic [7:0]            ring_status;
  logic                  ring_bist_taken;
  logic [23:0]           ring_frames;
  logic [31:0]           ring_cost;
  logic [11:0]           ring_count;
  logic [15:0]           ring_update_max;
  logic [1:0]            ring_bist_fail;
  logic                  ring_run;
  logic                  ring_bist_request;
  logic [3:0]            ring_iterations;
  logic [15:0]           ring_huber;
  logic [31:0]           ring_damping;
  logic [31:0]           ring_pivot_floor;
  logic [3:0]            ring_jac_shift;
  logic [3:0][8:0][31:0] ring_camera;

  trk_top_registers u_registers (
    .clk          (ring_clk),
    .rst_n        (ring_rst_sync_n),
    .scan_en      (1'b0),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .status       (ring_status),
    .bist_taken   (ring_bist_taken),
    .frames       (ring_frames),
    .cost         (ring_cost),
    .count        (ring_count),
    .bist_fail    (ring_bist_fail),
    .update_max   (ring_update_max),
    .run          (ring_run),
    .bist_request (ring_bist_request),
    .iterations   (ring_iterations),
    .huber        (ring_huber),
    .damping      (ring_damping),
    .pivot_floor  (ring_pivot_floor),
    .jac_shift    (ring_jac_shift),
    .camera       (ring_camera)
  );

  // core side
  logic              stopped;
  logic              bist_active = 1'b0;
  logic              bist_done = 1'b0;
  logic              bist_taken = 1'b0;
  logic [6:0]        other_status = '0;
  logic [23:0]       core_frames = '0;
  logic [31:0]       core_cost = '0;
  logic [11:0]       core_count = '0;
  logic [15:0]       core_update_max = '0;
  logic [1:0]        core_bist_fail = '0;
  logic              tracking = 1'b0;
  logic              switch_busy = 1'b0;
  logic              precompute_done = 1'b0;
  logic              run;
  logic              bist_request;
  logic              running;
  logic              precompute_start;
  logic              status_clear;
  logic [3:0]        iterations;
  logic [15:0]       huber;
  logic [31:0]       damping;
  logic [31:0]       pivot_floor;
  logic [3:0]        jac_shift;
  logic [3:0][95:0]  camera_intrinsics;
  logic [3:0][143:0] camera_rotation;
  logic [3:0][47:0]  camera_translation;

  trk_status_sync u_status_sync (
    .clk             (ring_clk),
    .rst_n           (ring_rst_sync_n),
    .scan_en         (1'b0),
    .core_status     ({other_status[6:3], bist_done, bist_active, other_status[1:0], stopped}),
    .core_bist_taken (bist_taken),
    .core_frames     (core_frames),
    .core_cost       (core_cost),
    .core_count      (core_count),
    .core_update_max (core_update_max),
    .core_bist_fail  (core_bist_fail),
    .status          (ring_status),
    .bist_taken      (ring_bist_taken),
    .frames          (ring_frames),
    .cost            (ring_cost),
    .count           (ring_count),
    .update_max      (ring_update_max),
    .bist_fail       (ring_bist_fail)
  );

  trk_config_copy u_config (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (1'b0),
    .ring_run           (ring_run),
    .ring_bist_request  (ring_bist_request),
    .ring_iterations    (ring_iterations),
    .ring_huber         (ring_huber),
    .ring_damping       (ring_damping),
    .ring_pivot_floor   (ring_pivot_floor),
    .ring_jac_shift     (ring_jac_shift),
    .ring_camera        (ring_camera),
    .tracking           (tracking),
    .switch_busy        (switch_busy),
    .bist_active        (bist_active),
    .precompute_done    (precompute_done),
    .run                (run),
    .bist_request       (bist_request),
    .running            (running),
    .stopped            (stopped),
    .precompute_start   (precompute_start),
    .status_clear       (status_clear),
    .iterations         (iterations),
    .huber              (huber),
    .damping            (damping),
    .pivot_floor        (pivot_floor),
    .jac_shift          (jac_shift),
    .camera_intrinsics  (camera_intrinsics),
    .camera_rotation    (camera_rotation),
    .camera_translation (camera_translation)
  );

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("at %0t FAIL %s", $time, what);
    end
  endtask

  // arithmetic unit model: done four cycles after start
  int precompute_starts = 0;

  always @(posedge core_clk) begin
    if (precompute_start) begin
      precompute_starts++;
      fork
        begin
          repeat (3) @(posedge core_clk);
          #0.1;
          precompute_done = 1'b1;
          @(posedge core_clk);
          #0.1;
          precompute_done = 1'b0;
        end
      join_none
    end
  end

  // bist model: takes the request when stopped, as the bist control does
  always @(posedge core_clk) begin
    #0.1;
    if (!core_rst_sync_n) begin
      bist_taken = 1'b0;
      bist_active = 1'b0;
      bist_done = 1'b0;
    end else begin
      if (!bist_request) begin
        bist_taken = 1'b0;
      end
      if (bist_request && !bist_taken && stopped && !run && !bist_active) begin
        bist_taken = 1'b1;
        bist_active = 1'b1;
        bist_done = 1'b0;
        fork
          begin
            repeat (2000) @(posedge core_clk);
            #0.2;
            bist_active = 1'b0;
            bist_done = 1'b1;
            core_bist_fail = 2'b10;
          end
        join_none
      end
    end
  end

  // status data cleared after the settle time
  always @(posedge core_clk) begin
    if (status_clear) begin
      #0.1;
      core_frames = '0;
      core_cost = '0;
      core_count = '0;
      core_update_max = '0;
      core_bist_fail = '0;
    end
  end

  // ring packets: bytes go in after the rising edge, bytes out are sampled at the falling edge
  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
      #1;
      ring_in = 8'h00;
    end
  endtask

  task automatic ring_packet(input logic [3:0] op, input logic [7:0] address, input logic [31:0] data, output logic [31:0] reply, output logic answered, input logic immediate = 1'b0);
    logic [7:0] bytes[6];
    logic [7:0] seen[14];
    bytes[0] = {op, 4'd1};
    bytes[1] = address;
    for (int index = 0; index < 4; index++) begin
      bytes[2 + index] = data[8*index +: 8];
    end
    for (int cycle = 0; cycle < 14; cycle++) begin
      if (cycle != 0 || !immediate) begin
        @(posedge ring_clk);
        #1;
      end
      ring_in = cycle < 6 ? bytes[cycle] : 8'h00;
      @(negedge ring_clk);
      seen[cycle] = ring_out;
    end
    answered = 1'b0;
    reply = 'x;
    // the top's node answers three cycles after the bytes go in
    if (seen[3] == {op, 4'd0} && seen[4] == address) begin
      answered = 1'b1;
      reply = {seen[8], seen[7], seen[6], seen[5]};
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic answered;
    ring_packet(4'h1, address, 32'd0, value, answered);
    check(answered, $sformatf("read of 0x%02x answered", address));
    ring_idle(1);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] reply;
    logic        answered;
    ring_packet(4'h2, address, value, reply, answered);
    check(answered && reply == value, $sformatf("write of 0x%02x passes unchanged", address));
    ring_idle(1);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    check(value === expected, $sformatf("%s: 0x%02x reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_stopped(input logic level);
    logic [31:0] value;
    int tries = 0;
    do begin
      ring_read(8'h02, value);
      tries++;
    end while (value[0] !== level && tries < 100);
    check(value[0] === level, $sformatf("stopped reaches %0d", level));
  endtask

  // configuration as software keeps it
  logic [31:0] shadow[256];
  logic        mapped[256];

  function automatic logic [31:0] width_mask(input logic [7:0] address);
    case (address)
      8'h03: return 32'h0000000F;
      8'h04: return 32'h0000FFFF;
      8'h07: return 32'h0000000F;
      default: return 32'hFFFFFFFF;
    endcase
  endfunction

  task automatic write_all_configuration();
    for (int address = 3; address < 256; address++) begin
      if (mapped[address]) begin
        shadow[address] = $urandom() & width_mask(8'(address));
        ring_write(8'(address), shadow[address] | (~width_mask(8'(address)) & $urandom()));
      end
    end
  endtask

  task automatic read_all_configuration(input string what);
    for (int address = 0; address < 256; address++) begin
      if (mapped[address]) begin
        expect_read(8'(address), shadow[address], what);
      end
    end
  endtask

  task automatic check_copy(input string what);
    check(iterations == shadow[3][3:0], {what, ": iterations copied"});
    check(huber == shadow[4][15:0], {what, ": huber copied"});
    check(damping == shadow[5], {what, ": damping copied"});
    check(pivot_floor == shadow[6], {what, ": pivot floor copied"});
    check(jac_shift == shadow[7][3:0], {what, ": jac shift copied"});
    for (int camera = 0; camera < 4; camera++) begin
      logic [31:0] words[9];
      for (int word = 0; word < 9; word++) begin
        words[word] = shadow[16 * (camera + 1) + word];
      end
      check(camera_intrinsics[camera] == {words[2], words[1], words[0]}, $sformatf("%s: camera %0d intrinsics", what, camera));
      check(camera_rotation[camera][15:0] == words[3][15:0] && camera_rotation[camera][143:128] == words[7][15:0], $sformatf("%s: camera %0d rotation", what, camera));
      check(camera_rotation[camera] == {words[7][15:0], words[6], words[5], words[4], words[3]}, $sformatf("%s: camera %0d rotation order", what, camera));
      check(camera_translation[camera] == {words[8], words[7][31:16]}, $sformatf("%s: camera %0d translation", what, camera));
    end
  endtask

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic [31:0] reply;
    logic        answered;
    int          starts;

    for (int address = 0; address < 256; address++) begin
      mapped[address] = address >= 3 && address <= 7;
      if (address >= 16 && address < 80 && address % 16 < 9) begin
        mapped[address] = 1'b1;
      end
    end

    ring_in = 8'h00;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(2);

    // identity and reset values
    expect_read(8'h00, 32'h54524B54, "ID");
    expect_read(8'h01, 32'h00000000, "CONTROL after reset");
    wait_stopped(1'b1);
    expect_read(8'h08, 32'h00000000, "FRAMES after settle");
    expect_read(8'h0C, 32'h00000000, "UPDATE_MAX after settle");

    // every configuration register, and unmapped addresses read 0 and take no write
    write_all_configuration();
    read_all_configuration("while stopped");
    for (int trial = 0; trial < 20; trial++) begin
      logic [7:0] address;
      do begin
        address = 8'($urandom());
      end while (mapped[address] || address <= 8'h0C);
      ring_write(address, $urandom());
      expect_read(address, 32'h00000000, "unmapped");
    end
    read_all_configuration("after unmapped writes");

    // read-only registers ignore writes
    ring_write(8'h00, 32'h12345678);
    expect_read(8'h00, 32'h54524B54, "ID after a write");
    ring_write(8'h02, 32'hFFFFFFFF);
    ring_write(8'h08, 32'hFFFFFFFF);
    ring_write(8'h0B, 32'hFFFFFFFF);
    expect_read(8'h08, 32'h00000000, "FRAMES after a write");
    expect_read(8'h0B, 32'h00000000, "BIST_FAIL after a write");

    // run and bist together are refused
    ring_write(8'h01, 32'h00000003);
    expect_read(8'h01, 32'h00000000, "run with bist refused");

    // run copies the whole configuration once
    starts = precompute_starts;
    ring_write(8'h01, 32'h00000001);
    expect_read(8'h01, 32'h00000001, "run set");
    wait_stopped(1'b0);
    check(running, "core running");
    check(precompute_starts == starts + 1, "one precompute per start");
    check_copy("first run");

    // configuration and bist refused while running
    for (int address = 3; address < 80; address++) begin
      if (mapped[address]) begin
        ring_write(8'(address), ~shadow[address]);
      end
    end
    read_all_configuration("writes refused while running");
    check_copy("copy unchanged while running");
    ring_write(8'h01, 32'h00000003);
    expect_read(8'h01, 32'h00000001, "bist refused while running");

    // a frame in progress holds the stop, and writes stay refused until stopped
    tracking = 1'b1;
    ring_write(8'h01, 32'h00000000);
    expect_read(8'h01, 32'h00000000, "run = 0 accepted at once");
    ring_idle(10);
    expect_read(8'h02, 32'h00000000, "not stopped while the frame finishes");
    ring_write(8'h04, 32'h0000ABCD);
    expect_read(8'h04, shadow[4], "write refused while stopping");
    ring_write(8'h01, 32'h00000001);
    expect_read(8'h01, 32'h00000000, "run refused while stopping");
    ring_write(8'h01, 32'h00000002);
    expect_read(8'h01, 32'h00000000, "bist refused while stopping");

    // held data changes only in the core's busy time, and shows after the stop
    core_frames = 24'hA1B2C3;
    core_cost = 32'hDEADBEEF;
    core_count = 12'h5A5;
    core_update_max = 16'h0042;
    expect_read(8'h08, 32'h00000000, "FRAMES held while busy");
    expect_read(8'h09, 32'h00000000, "COST held while busy");
    tracking = 1'b0;
    wait_stopped(1'b1);
    expect_read(8'h08, 32'h00A1B2C3, "FRAMES after the stop");
    expect_read(8'h09, 32'hDEADBEEF, "COST after the stop");
    expect_read(8'h0A, 32'h000005A5, "COUNT after the stop");
    expect_read(8'h0C, 32'h00000042, "UPDATE_MAX after the stop");

    // new configuration, then a second run copies it
    write_all_configuration();
    starts = precompute_starts;
    ring_write(8'h01, 32'h00000001);
    wait_stopped(1'b0);
    check(precompute_starts == starts + 1, "second run copies once");
    check_copy("second run");

    // a core reset alone keeps run, so the core copies again and resumes
    switch_busy = 1'b1;
    #10;
    core_rst_n = 1'b0;
    #20;
    core_rst_n = 1'b1;
    switch_busy = 1'b0;
    starts = precompute_starts;
    ring_idle(30);
    check(running, "core resumes after a core reset");
    check(precompute_starts == starts + 1, "copied again after a core reset");
    check_copy("after a core reset");
    expect_read(8'h01, 32'h00000001, "run kept over a core reset");

    // a ring reset alone clears run, keeps the configuration, and the core stops
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    // during the reset the ring carries its input unchanged, three cycles later
    begin
      logic [7:0] sent[6];
      logic [7:0] seen[9];
      for (int cycle = 0; cycle < 9; cycle++) begin
        if (cycle < 6) begin
          sent[cycle] = 8'($urandom());
          ring_in = sent[cycle];
        end else begin
          ring_in = 8'h00;
        end
        @(negedge ring_clk);
        seen[cycle] = ring_out;
        @(posedge ring_clk);
        #1;
      end
      for (int cycle = 0; cycle < 6; cycle++) begin
        check(seen[cycle + 3] === sent[cycle], $sformatf("ring passes byte %0d unchanged in reset", cycle));
      end
    end
    // the header comes with the release, so it is in the first cycle after the reset ends
    ring_rst_n = 1'b1;
    ring_packet(4'h1, 8'h00, 32'd0, reply, answered, 1'b1);
    check(answered && reply == 32'h54524B54, "read in the first cycle after the ring reset");
    ring_idle(1);
    expect_read(8'h01, 32'h00000000, "run cleared by the ring reset");
    wait_stopped(1'b1);
    check(!running, "core stopped after the ring reset");
    read_all_configuration("kept over the ring reset");

    // a write cut by the ring reset is lost
    fork
      ring_packet(4'h2, 8'h05, 32'h11111111, reply, answered);
      begin
        repeat (3) @(posedge ring_clk);
        #2;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #2;
        ring_rst_n = 1'b1;
      end
    join
    ring_idle(4);
    wait_stopped(1'b1);
    expect_read(8'h05, shadow[5], "write cut by a ring reset is lost");

    // bist request, taken by the core, result captured while done
    ring_write(8'h01, 32'h00000002);
    ring_idle(2);
    begin
      int tries;
      tries = 0;
      do begin
        ring_read(8'h01, value);
        tries++;
      end while (value[1] && tries < 50);
      check(!value[1], "bist request clears once taken");
    end
    expect_read(8'h02, 32'h00000008, "bist busy, not stopped");
    ring_write(8'h04, 32'h00001234);
    expect_read(8'h04, shadow[4], "configuration refused during bist");
    wait_stopped(1'b1);
    expect_read(8'h02, 32'h00000011, "bist done and stopped");
    expect_read(8'h0B, 32'h00000002, "BIST_FAIL captured while done");
    ring_write(8'h01, 32'h00000001);
    expect_read(8'h01, 32'h00000001, "run after bist");
    ring_write(8'h01, 32'h00000000);
    wait_stopped(1'b1);

    $display("checks %0d", checks);
    if (errors == 0 && checks > 300) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("register bench failed");
    end
    $finish;
  end

endmodule
