`timescale 1ns / 1ps

module tb_top_smoke;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  int   errors = 0;
  int   checks = 0;

  always #0.47 core_clk = ~core_clk;

  initial begin
    #2.1;
    forever #5 ring_clk = ~ring_clk;
  end

  logic            core_rst_n;
  logic            ring_rst_n;
  logic [3:0][63:0] cam_data;
  logic [3:0][7:0] cam_frame;
  logic [3:0]      cam_last;
  logic [3:0]      cam_valid;
  logic [3:0]      cam_ready;
  logic [77:0]     rec_data;
  logic [1:0]      rec_cam;
  logic            rec_head;
  logic            rec_last;
  logic            rec_valid;
  logic            rec_ready;
  logic [191:0]    pose_data;
  logic [7:0]      pose_tag;
  logic            pose_valid;
  logic            pose_ready;
  logic [7:0]      ring_in;
  logic [7:0]      ring_out;
  logic [18:0]     scan_out;

  seoul_trk u_dut (
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .core_rst_n (core_rst_n),
    .ring_rst_n (ring_rst_n),
    .cam0_data  (cam_data[0]),
    .cam0_frame (cam_frame[0]),
    .cam0_last  (cam_last[0]),
    .cam0_valid (cam_valid[0]),
    .cam0_ready (cam_ready[0]),
    .cam1_data  (cam_data[1]),
    .cam1_frame (cam_frame[1]),
    .cam1_last  (cam_last[1]),
    .cam1_valid (cam_valid[1]),
    .cam1_ready (cam_ready[1]),
    .cam2_data  (cam_data[2]),
    .cam2_frame (cam_frame[2]),
    .cam2_last  (cam_last[2]),
    .cam2_valid (cam_valid[2]),
    .cam2_ready (cam_ready[2]),
    .cam3_data  (cam_data[3]),
    .cam3_frame (cam_frame[3]),
    .cam3_last  (cam_last[3]),
    .cam3_valid (cam_valid[3]),
    .cam3_ready (cam_ready[3]),
    .rec_data   (rec_data),
    .rec_cam    (rec_cam),
    .rec_head   (rec_head),
    .rec_last   (rec_last),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .pose_data  (pose_data),
    .pose_tag   (pose_tag),
    .pose_valid (pose_valid),
    .pose_ready (pose_ready),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .scan_in    (19'd0),
    .scan_out   (scan_out)
  );

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("at %0t FAIL %s", $time, what);
    end
  endtask

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.1;
  endtask

  // ring access to the top's node, hop 1
  task automatic ring_packet(input logic [3:0] op, input logic [7:0] address, input logic [31:0] data, output logic [31:0] reply);
    logic [7:0] bytes[6];
    logic [7:0] seen[18];
    bytes[0] = {op, 4'd1};
    bytes[1] = address;
    for (int index = 0; index < 4; index++) begin
      bytes[2 + index] = data[8*index +: 8];
    end
    for (int cycle = 0; cycle < 18; cycle++) begin
      @(posedge ring_clk);
      #1;
      ring_in = cycle < 6 ? bytes[cycle] : 8'h00;
      @(negedge ring_clk);
      seen[cycle] = ring_out;
    end
    // the packet leaves the last partition seven cycles after it went in
    check(seen[7] == {op, 4'd0} && seen[8] == address, $sformatf("packet to 0x%02x returned", address));
    reply = {seen[12], seen[11], seen[10], seen[9]};
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] reply;
    ring_packet(4'h2, address, value, reply);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_packet(4'h1, address, 32'd0, value);
  endtask

  task automatic wait_status(input int bit_index, input logic level, input string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      ring_read(8'h02, value);
      tries++;
    end while (value[bit_index] !== level && tries < 400);
    check(value[bit_index] === level, what);
  endtask

  // record port driver
  logic [81:0] record_queue[$];

  initial begin
    rec_valid = 1'b0;
    rec_data = '0;
    rec_cam = '0;
    rec_head = 1'b0;
    rec_last = 1'b0;
    forever begin
      logic transfer;
      @(negedge core_clk);
      transfer = rec_valid && rec_ready;
      @(posedge core_clk);
      #0.1;
      if (transfer) begin
        void'(record_queue.pop_front());
        rec_valid = 1'b0;
      end
      if (!rec_valid && record_queue.size() != 0) begin
        rec_valid = 1'b1;
        {rec_cam, rec_head, rec_last, rec_data} = record_queue[0];
      end
    end
  end

  // feature stream drivers, one frame each on request, from a pool frame of the generated cases
  logic [63:0] pool[12000];
  int          frame_to_send[4];
  int          frame_length[4];
  int          beats_sent[4];
  logic        stream_busy[4];

  for (genvar camera = 0; camera < 4; camera++) begin : g_stream
    initial begin
      cam_valid[camera] = 1'b0;
      cam_last[camera] = 1'b0;
      cam_data[camera] = '0;
      cam_frame[camera] = '0;
      stream_busy[camera] = 1'b0;
      beats_sent[camera] = 0;
      forever begin
        logic transfer;
        @(negedge core_clk);
        transfer = cam_valid[camera] && cam_ready[camera];
        @(posedge core_clk);
        #0.1;
        if (transfer) begin
          beats_sent[camera]++;
          cam_valid[camera] = 1'b0;
          if (beats_sent[camera] == frame_length[camera]) begin
            stream_busy[camera] = 1'b0;
          end
        end
        if (stream_busy[camera] && !cam_valid[camera] && beats_sent[camera] < frame_length[camera]) begin
          cam_valid[camera] = 1'b1;
          cam_data[camera] = frame_length[camera] == 1 ? 64'd0 : pool[3000 * camera + beats_sent[camera]];
          cam_last[camera] = beats_sent[camera] == frame_length[camera] - 1;
          cam_frame[camera] = 8'(frame_to_send[camera]);
        end
      end
    end
  end

  task automatic send_frame(input int number, input int length = 3000);
    for (int camera = 0; camera < 4; camera++) begin
      frame_to_send[camera] = number;
      frame_length[camera] = length;
      beats_sent[camera] = 0;
      stream_busy[camera] = 1'b1;
    end
  endtask

  task automatic wait_streams();
    while (stream_busy[0] || stream_busy[1] || stream_busy[2] || stream_busy[3]) begin
      core_cycles(1);
    end
  endtask

  // generated case: configuration writes, keyframe beats and expected poses
  logic [39:0]  ring_lines[64];
  logic [81:0]  keyframe_lines[600];
  logic [199:0] expected_poses[4];

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    logic [31:0] value;

    ring_in = 8'h00;
    pose_ready = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(20);
    check(cam_ready == 4'd0 && !rec_ready && !pose_valid, "readies low in reset");
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_cycles(4);
    check(rec_ready, "record port ready in the fourth cycle after reset");
    check(cam_ready == 4'hF, "streams ready in the fourth cycle after reset");

    // configuration of the generated keyframes case
    $readmemh("tests/cases/keyframes/ring.hex", ring_lines);
    $readmemh("tests/cases/keyframes/kf0.hex", keyframe_lines);
    $readmemh("tests/cases/keyframes/expect.hex", expected_poses);
    for (int camera = 0; camera < 4; camera++) begin
      $readmemh($sformatf("tests/cases/frames/f0_c%0d.hex", camera), pool, 3000 * camera, 3000 * camera + 2999);
    end
    ring_read(8'h00, value);
    check(value == 32'h54524B54, "ID");
    wait_status(0, 1'b1, "stopped after reset");
    for (int line = 0; line < 41; line++) begin
      ring_write(ring_lines[line][39:32], ring_lines[line][31:0]);
    end
    ring_read(ring_lines[40][39:32], value);
    check(value == ring_lines[40][31:0], "configuration read back");
    ring_write(8'h01, 32'd1);
    wait_status(0, 1'b0, "running");

    // one keyframe of 64 records a camera, at the identity pose
    for (int line = 0; line < 259; line++) begin
      logic [81:0] beat;
      beat = keyframe_lines[line];
      record_queue.push_back({beat[79:78], beat[81], beat[80], beat[77:0]});
    end
    wait_status(1, 1'b1, "keyframe active");
    check(record_queue.size() == 0 && rec_ready, "all records taken");

    // after a reset each partition discards through the next last, so a lone last beat aligns the streams first
    send_frame(0, 1);
    wait_streams();
    send_frame(0);
    begin
      int waited;
      waited = 0;
      while (!pose_valid && waited < 100000) begin
        core_cycles(1);
        waited++;
      end
    end
    check(pose_valid, "pose offered");
    check({pose_tag, pose_data} == expected_poses[0], $sformatf("pose %h %h expected %h", pose_tag, pose_data, expected_poses[0]));
    pose_ready = 1'b1;
    core_cycles(1);
    pose_ready = 1'b0;
    check(!pose_valid, "pose taken");
    core_cycles(20);
    check(cam_ready == 4'hF, "streams ready for the next frame");

    // stop, and read the held status
    ring_write(8'h01, 32'd0);
    wait_status(0, 1'b1, "stopped");
    ring_read(8'h08, value);
    check(value == 32'h00300001, $sformatf("FRAMES %h", value));
    ring_read(8'h0A, value);
    $display("COUNT %0d", value);
    ring_read(8'h0C, value);
    $display("UPDATE_MAX %0d", value);
    check(value != 0 && value <= 100, "update_cycles within bound");

    // bist on every sram, with the ports held
    ring_write(8'h01, 32'd2);
    wait_status(3, 1'b1, "bist busy");
    check(cam_ready == 4'd0 && !rec_ready, "readies low during bist");
    wait_status(4, 1'b1, "bist done");
    ring_read(8'h02, value);
    check(value[5] == 1'b0 && value[1] == 1'b0, $sformatf("bist passed and keyframe cleared, STATUS %h", value));
    ring_read(8'h0B, value);
    check(value == 32'd0, "record stores pass");
    check(rec_ready && cam_ready == 4'hF, "ports open after bist");

    // a core reset closes every port at the third edge that sees the pin low, and opens them by the fourth cycle after the release
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(2);
    check(rec_ready && cam_ready == 4'hF, "ports still open at the second edge");
    core_cycles(1);
    repeat (8) begin
      check(!rec_ready && cam_ready == 4'd0 && !pose_valid, "ports closed in reset");
      core_cycles(1);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycles(2);
    check(!rec_ready && cam_ready == 4'd0, "ports closed in the second cycle after the release");
    core_cycles(1);
    check(rec_ready, "record port open in the third cycle after the release");
    core_cycles(1);
    check(rec_ready && cam_ready == 4'hF, "streams open in the fourth cycle after the release");

    $display("checks %0d", checks);
    if (errors == 0 && checks > 50) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("smoke bench failed");
    end
    $finish;
  end

endmodule
