Release 1.0 testbench: checks for the mutants that release 1.0's sign-off leaves alive.
Reason: runs/mutants.rst. The small_keyframes run ends with keyframes that the bench
builds itself, whose pixels lie exactly on the limits of a valid pixel or fill the
depth products' upper bits, and it watches u_cam0's quiet through one frame. The
reset_core run ends with a core reset while stopped and a read of FRAMES in the settle
time. Apply with patch -p1 at the root of a copy, after eco/bench.patch.

diff --git a/tb/README.rst b/tb/README.rst
index b4f6be7..f13d51e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,7 +21,8 @@ clock and the monitors sample on the rising edge.
    * - Part
      - Function
    * - ring transmitter
-     - sends queued ring packets in order with one idle byte between them
+     - sends queued ring packets in order with one idle byte between them,
+       or back to back while the bench watches a partition's ``STATUS``
    * - register agent
      - carries out every register access of a schedule (reads, writes with
        their expected outcome, polls of ``STATUS``, pipelined lists), so that
@@ -143,7 +144,8 @@ Each run follows the README of its case folder. All but ``workload`` and
        and 511 valid pixels (``COUNT``) and clamps ``Jq`` at both ends
    * - ``small_keyframes``
      - keyframes of one and five records are degenerate, damping tracks a
-       keyframe of one camera
+       keyframe of one camera; then the bench's own keyframes at the limits
+       of a valid pixel (below)
    * - ``frames``
      - a short and a long frame are dropped and flagged in ``u_cam1`` only,
        frames of unequal numbers are realigned, and the numbers wrap; numbers
@@ -163,7 +165,10 @@ Each run follows the README of its case folder. All but ``workload`` and
        core cycle of the run transfer. A cut keyframe is neither active nor
        rejected once its switch would have ended, the rest of a cut frame is
        discarded without ``frame_dropped``, and no pose comes from either. A
-       keyframe and a frame are taken from the first cycle after the reset
+       keyframe and a frame are taken from the first cycle after the reset.
+       At the end, a core reset while stopped: a read of ``FRAMES`` that the
+       ring samples about 50 ns after the reset begins returns the value of
+       the last stop, and everything reads cleared once ``stopped`` is set
    * - ``reset_ring``
      - ring resets of 4 cycles: a write cut by the reset is lost, a packet
        inside a long reset passes unchanged, loads and the switch go on,
@@ -214,6 +219,45 @@ command that runs the bench. The sign-off bench check gives every run the
 same one, and the gate-level check gives each of its three random starts its
 own.
 
+Keyframes of the bench
+----------------------
+
+After its final checks the ``small_keyframes`` run sends two keyframes that
+the bench builds itself, each followed by one frame of the pool. Every record
+has ``gx = gy = 0``, so every ``Jq`` and gradient is zero and each pose
+equals its header pose, while ``COUNT``, read after ``stopped``, gives the
+number of pixels that the lanes took as valid. Every camera has ``Rc = I``
+and ``tc = 0``, so the warp is the rig pose itself and the positions below
+are exact.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Keyframe
+     - Settings and records
+     - Expected
+   * - tag ``0xC0``, identity pose, pool frame 3, ``ITERATIONS`` 8
+     - all cameras ``fx`` 256, ``cx`` 80.0625, ``fy`` 100, ``cy`` 260 pixels.
+       Pixels at column 159 of level 0 and 79 of level 1, where ``uf`` is
+       exactly ``16 (W_L - 1)``, and pixels on rows 0 to 50 of level 0 and 0
+       to 25 of level 1, where ``yn`` saturates and ``|Y| = 2Z`` exactly.
+       2, 64, 16 and 16 of each kind in cameras 0 to 3
+     - ``COUNT`` and ``COST`` 0. ``quiet`` of ``u_cam0``, read in back-to-back
+       packets through the frame, falls once in each iteration
+   * - tag ``0xC1``, translation (0, 2, 7.9998) m, pool frame 4
+     - camera 0 ``fx`` and ``fy`` 256, ``cx`` 80 and ``cy`` 30 pixels. Eight
+       pixels at an inverse depth of 65,535 (16 per metre), so that
+       ``rho * tw1`` fills the upper bits of the depth product
+     - ``COUNT`` 8
+
+The ``quiet`` check rests on the interface's rule that the partition's
+counters change at least 64 ``core_clk`` cycles after ``quiet`` falls and
+are captured only while it is set. ``quiet`` therefore stays clear for at
+least 64 cycles, which span six ``ring_clk`` edges, and back-to-back packets
+sample it every six. Camera 0 has four pixels, so its sampling phase is
+shorter than that, and camera 1 has 128, which keeps ``quiet`` of ``u_cam0``
+set for more than six ``ring_clk`` cycles between iterations.
+
 Start line
 ----------
 
@@ -342,3 +386,6 @@ waits before it judges that a cut keyframe was not taken. The held data that
 a core reset clears is every field of ``FRAMES``, ``COST``, ``COUNT``,
 ``BIST_FAIL`` and ``UPDATE_MAX``, the active tag included, and the
 partition's BIST lasts long enough for a ring read to see its ``bist_busy``.
+Because that data is cleared only after the settle time, a read that the ring
+samples between a core reset taken while stopped and the clear returns the
+values of the last stop.
diff --git a/tb/tb_seoul_trk.sv b/tb/tb_seoul_trk.sv
index 29d8108..6d13ae3 100644
--- a/tb/tb_seoul_trk.sv
+++ b/tb/tb_seoul_trk.sv
@@ -765,9 +765,10 @@ module tb_seoul_trk;
     ring_cycle++;
   end
 
-  // ring transmitter: packets leave in request order, one idle byte apart
+  // ring transmitter: packets leave in request order, one idle byte apart unless ring_gapless is set
   logic [47:0] ring_queue [$];
   int ring_requested;
+  bit ring_gapless = 1'b0;
 
   function automatic int ring_push(logic [7:0] header, logic [7:0] address, logic [31:0] data);
     ring_queue.push_back({data, address, header});
@@ -785,8 +786,10 @@ module tb_seoul_trk;
           @(negedge ring_clk);
           ring_in = packet[8 * i +: 8];
         end
-        @(negedge ring_clk);
-        ring_in = 8'h00;
+        if (!ring_gapless || ring_queue.size() == 0) begin
+          @(negedge ring_clk);
+          ring_in = 8'h00;
+        end
       end
     end
   end
@@ -1041,6 +1044,7 @@ module tb_seoul_trk;
   localparam int OP_CHECK_MANY = 8;
   localparam int OP_CONFIGURE = 9;
   localparam int OP_WATCH_BIST = 10;
+  localparam int OP_WATCH_QUIET = 11;
 
   bit agent_busy = 1'b0;
   int agent_operation;
@@ -1216,6 +1220,42 @@ module tb_seoul_trk;
     end
   endtask
 
+  // STATUS of one partition in back-to-back packets, one sample every 6 ring_clk cycles, until a pose count is
+  // reached. A quiet level that stays clear for 64 core_clk cycles spans 6 ring_clk edges, so every such run
+  // shows in at least one sample.
+  localparam int QUIET_WINDOW = 6;
+
+  task automatic do_watch_quiet(input int node, input int poses, output int runs, output int samples);
+    int ids [$];
+    int id;
+    int result;
+    logic [31:0] value;
+    bit low;
+    runs = 0;
+    samples = 0;
+    low = 1'b0;
+    ring_gapless = 1'b1;
+    forever begin
+      while (poses_taken < poses && ids.size() < QUIET_WINDOW) begin
+        ids.push_back(ring_push({4'h1, 4'(node)}, CAM_REG_STATUS, random_word()));
+      end
+      if (ids.size() == 0) begin
+        break;
+      end
+      id = ids.pop_front();
+      ring_wait(id, result, value);
+      if (result != PACKET_CLEAN) begin
+        fail($sformatf("read of %s STATUS under watch was cut by a reset", node_name(node)));
+      end
+      else begin
+        samples++;
+        runs += (value[CAM_QUIET] === 1'b0 && !low);
+        low = (value[CAM_QUIET] === 1'b0);
+      end
+    end
+    ring_gapless = 1'b0;
+  endtask
+
   task automatic do_check_many(input string what);
     int ids [$];
     int result;
@@ -1286,6 +1326,9 @@ module tb_seoul_trk;
         OP_WATCH_BIST: begin
           do_watch_bist(agent_data, agent_mask);
         end
+        OP_WATCH_QUIET: begin
+          do_watch_quiet(agent_node, int'(agent_data), agent_outcome, agent_value);
+        end
         default: begin
           agent_addresses.delete();
           agent_values.delete();
@@ -1370,6 +1413,12 @@ module tb_seoul_trk;
     agent(OP_WATCH_BIST, NODE_TOP, REG_BIST_FAIL, want, 32'(ring_cycles), 0, "");
   endtask
 
+  task automatic watch_quiet(input int node, input int poses, output int runs, output int samples);
+    agent(OP_WATCH_QUIET, node, CAM_REG_STATUS, 32'(poses), 32'h0, 0, "");
+    runs = agent_outcome;
+    samples = int'(agent_value);
+  endtask
+
   // reads of several nodes in one pipeline, compared with the shadow
   task automatic check_list(input int nodes [$], input logic [7:0] addresses [$], input string what = "against the bench's copy");
     agent_addresses = addresses;
@@ -1897,6 +1946,7 @@ module tb_seoul_trk;
                        c, cam_value[c][CAM_REG_ITERATION_MAX][15:0], interval_floor[c]));
       end
     end
+    closing_checks();
   endtask
 
   task automatic report_figures();
@@ -2448,6 +2498,165 @@ module tb_seoul_trk;
     wait_until(UNTIL_POSES, expect_count, 40000);
   endtask
 
+  // views at the edges of validity
+  // The bench builds these keyframes itself. Every record has gx = gy = 0, so every Jq and every gradient is
+  // zero and the pose equals the header pose, while COUNT shows which pixels the lanes took as valid.
+  localparam logic [191:0] IDENTITY_POSE = {48'h0, 16'h4000, 48'h0, 16'h4000, 48'h0, 16'h4000};
+
+  function automatic logic [191:0] pose_word(logic [15:0] fields [12]);
+    logic [191:0] word;
+    for (int e = 0; e < 12; e++) begin
+      word[16 * e +: 16] = fields[e];
+    end
+    return word;
+  endfunction
+
+  function automatic void begin_keyframe(logic [191:0] pose, logic [7:0] tag);
+    for (int i = 0; i < RECORD_LINES; i++) begin
+      record_lines[i] = {1'b1, 82'h0};
+    end
+    for (int k = 0; k < 3; k++) begin
+      record_lines[k] = {1'b0, 1'b1, 1'b0, 2'b00, 6'h0, (k == 0) ? tag : 8'h00, pose[64 * k +: 64]};
+    end
+    record_count = 3;
+    switch_target = switch_reads + 1;
+    keyframe_known[tag] = 1'b0;
+    pose_expect.push_back({tag, pose});
+  endfunction
+
+  function automatic void add_record(int camera, int level, int x, int y, int rho);
+    record_lines[record_count] = {1'b0, 1'b0, 1'b0, 2'(camera), 19'h0, 19'h0, 8'd100, 16'(rho), 7'(y), 8'(x), 1'(level)};
+    record_count++;
+  endfunction
+
+  function automatic void end_keyframe();
+    record_lines[record_count - 1][80] = 1'b1;
+  endfunction
+
+  // camera words 0 to 8: fx and fy, cx and cy, ifx and ify, then Rc = I and tc = 0
+  function automatic void queue_camera(int camera, logic [15:0] fx, logic [15:0] fy, logic [15:0] cx, logic [15:0] cy,
+                                       logic [15:0] ifx, logic [15:0] ify, ref logic [7:0] addresses [$], ref logic [31:0] values [$]);
+    logic [31:0] words [9];
+    words = '{{fy, fx}, {cy, cx}, {ify, ifx}, 32'h0000_4000, 32'h0, 32'h0000_4000, 32'h0, 32'h0000_4000, 32'h0};
+    for (int k = 0; k < 9; k++) begin
+      addresses.push_back(8'(16 * (camera + 1) + k));
+      values.push_back(words[k]);
+    end
+  endfunction
+
+  task automatic track_bench_keyframe(input int frame, input int number);
+    queue_records(0, record_count);
+    wait_switch();
+    start_frame(frame, number);
+  endtask
+
+  task automatic stop_and_expect_count(input logic [11:0] count, input string what);
+    set_run(1'b0);
+    expect_register(NODE_TOP, REG_COUNT, {20'h0, count}, 32'hFFF, what);
+  endtask
+
+  task automatic edge_views();
+    logic [7:0] addresses [$];
+    logic [31:0] values [$];
+    logic [15:0] fields [12];
+    int counts [4];
+    int runs;
+    int samples;
+    int poses;
+
+    // fx = 256 and cx = 80.0625 pixels make uf exact and put column 159 of level 0 and 79 of level 1 exactly
+    // on the map's limit. fy = 100 and cy = 260 pixels make yn saturate at -2 on rows 0 to 60, where a pixel
+    // lies exactly at |Y| = 2Z.
+    for (int c = 0; c < 4; c++) begin
+      queue_camera(c, 16'd16384, 16'd6400, 16'd5124, 16'd16640, 16'd8192, 16'd20972, addresses, values);
+    end
+    addresses.push_back(REG_ITERATIONS);
+    values.push_back(32'd8);
+    write_many(NODE_TOP, addresses, values);
+    set_run(1'b1);
+
+    // Pixels on the column limit and at |Y| = 2Z are all invalid. The four of u_cam0 give it a sampling
+    // phase shorter than 64 cycles.
+    counts = '{2, 64, 16, 16};
+    begin_keyframe(IDENTITY_POSE, 8'hC0);
+    for (int c = 0; c < 4; c++) begin
+      for (int i = 0; i < counts[c]; i++) begin
+        if (i % 2 == 0) begin
+          add_record(c, 0, 159, 64 + (3 * (i / 2)) % 48, 4096);
+          add_record(c, 0, 8 + (37 * i) % 143, (i / 2) % 51, 4096);
+        end
+        else begin
+          add_record(c, 1, 79, 32 + (i / 2) % 24, 4096);
+          add_record(c, 1, 4 + (29 * i) % 72, (i / 2) % 26, 4096);
+        end
+      end
+    end
+    end_keyframe();
+    poses = poses_taken + 1;
+    track_bench_keyframe(3, 3);
+    watch_quiet(2, poses, runs, samples);
+    if (runs != iterations_shadow) begin
+      fail($sformatf("u_cam0 quiet fell %0d times in %0d back-to-back reads of its STATUS over %0d iterations, each of which clears it for at least 64 core_clk cycles",
+                     runs, samples, iterations_shadow));
+    end
+    wait_until(UNTIL_POSES, poses, 20000);
+    wait_until(UNTIL_STREAMS, 0, 1000);
+    stop_and_expect_count(12'd0, "COUNT after a keyframe of pixels on the map's limit and at |Y| = 2Z");
+    expect_register(NODE_TOP, REG_COST, 32'h0, 32'hFFFF_FFFF, "COST after a keyframe without a valid pixel");
+
+    // The rig is translated by (0, 2, 8) m and the pixels lie at an inverse depth of 16 per metre, so that
+    // rho * tw1 fills the upper bits of the depth products. fy = 256 and cy = 30 pixels put them on row 93.
+    addresses.delete();
+    values.delete();
+    queue_camera(0, 16'd16384, 16'd16384, 16'd5120, 16'd1920, 16'd8192, 16'd8192, addresses, values);
+    write_many(NODE_TOP, addresses, values);
+    set_run(1'b1);
+    foreach (fields[e]) begin
+      fields[e] = (e % 4 == 0 && e < 9) ? 16'h4000 : 16'h0;
+    end
+    fields[10] = 16'd8192;
+    fields[11] = 16'd32767;
+    begin_keyframe(pose_word(fields), 8'hC1);
+    for (int i = 0; i < 8; i++) begin
+      add_record(0, i % 2, ((20 + 17 * i) % 140) >> (i % 2), ((10 + 23 * i) % 100) >> (i % 2), 65535);
+    end
+    end_keyframe();
+    track_bench_keyframe(4, 4);
+    wait_until(UNTIL_POSES, poses + 1, 20000);
+    wait_until(UNTIL_STREAMS, 0, 1000);
+    stop_and_expect_count(12'd8, "COUNT after a keyframe of eight valid pixels near the depth products' range");
+  endtask
+
+  // a core reset while stopped: the held registers keep the last stop's values until the clear after the
+  // settle time, and a read that the ring samples in the settle time returns them
+  task automatic reset_while_stopped();
+    logic [31:0] frames;
+    logic [31:0] value;
+    int id;
+    int result;
+    frames = top_value[REG_FRAMES];
+    if (top_known[REG_FRAMES] != 32'hFFFF_FFFF || frames == 32'h0) begin
+      fail("FRAMES is not known or is zero before the core reset taken while stopped, so the reset cannot be judged");
+    end
+    id = ring_push({4'h1, 4'(NODE_TOP)}, REG_FRAMES, random_word());
+    wait (ring_parsed > id);
+    apply_reset(RESET_CORE, 1'b0);
+    ring_wait(id, result, value);
+    judge_read(NODE_TOP, REG_FRAMES, value, result == PACKET_CLEAN, frames, 32'hFFFF_FFFF,
+               "FRAMES sampled about 50 ns after a core reset taken while stopped");
+    poll_stopped();
+    expect_cleared("after a core reset taken while stopped");
+  endtask
+
+  // checks of some runs after their final checks
+  task automatic closing_checks();
+    case (test)
+      "small_keyframes": edge_views();
+      "reset_core": reset_while_stopped();
+      default: ;
+    endcase
+  endtask
+
   // registers
   function automatic logic [31:0] pattern(logic [7:0] address, bit invert);
     logic [31:0] value;
