Release 1.1 testbench: the pose rotation check and the long tracking run.
Reason: runs/rotation_drift.rst. Release 1.0 lets the rotation of the rig pose
drift from orthonormal with every frame tracked against one keyframe. The bench
now checks max |R^T R - I| of every pose's rotation at the port against the
bound that the specification derives for release 1.1, and a long run tracks 100
frames against one keyframe. Apply with patch -p1 at the root of a copy, after
eco/rtl.patch.

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 23:01:04.027425354 +0000
+++ b/tb/README.rst	2026-12-23 23:01:04.249082739 +0000
@@ -81,6 +81,11 @@
    * - poses
      - every transfer equals the next line of ``expect.hex``, and all lines
        are matched by the end
+   * - pose rotation
+     - at every transfer the largest element of ``|P^T P - I|``, computed in
+       integers from the nine rotation fields of ``pose_data``, is at most
+       69,414 x 2^-28, the bound of ``doc/spec.rst`` (Update) for an internal
+       rotation within 1e-4 of orthonormal. An unknown rotation field fails
    * - ring
      - a header leaves after 7 cycles with its hop count decremented once a
        node, address and write data unchanged, read data known; a packet sent
@@ -180,6 +185,26 @@
        writes refused until ``stopped`` after ``run`` was cleared during a
        switch or by the packet after the one that set it
 
+The ``long`` run is not in the run list. It takes 25 to 35 seconds alone in
+the sign-off simulator, about as long as the other runs together, and the
+mutant check repeats the list about 50 times. A make target of its own runs
+it on the patched copy. Its case is written at build time by
+``python3 -m model.gen_long --out DIR`` into ``DIR/long``, beside the pool
+frames in ``DIR/frames``, and the run is started with
+``+test=long +cases=DIR``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - What it shows
+   * - ``long``
+     - 100 frames tracked against one keyframe at four iterations a frame,
+       every pose equal to the model's. The rig swings through the pool
+       frames and back, one step of the pool a frame, so the keyframe stays in
+       view. The frames are listed in ``schedule.hex``, one line a frame,
+       ``{frame number[7:0], pool frame[7:0]}``
+
 Every run starts with both resets at their shortest from time zero, a read of
 ``ID`` in the first ring cycle after ``ring_rst_n`` rises and a flush beat
 with ``camN_last`` on every camera. The three reset runs start from random
@@ -256,6 +281,11 @@
 Figures
 -------
 
+Every run prints, ahead of its verdict, a line that begins with ``rotation:``
+and gives the largest reading of the pose rotation check over the run and the
+pose at which it was read, followed by ``FIGURE rotation_departure`` with that
+reading in units of 2^-28.
+
 The workload run prints ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``
 when the last ``camN_ready`` falls after the first frame load, and checks
 that the record port takes a record in every cycle of that window. After its
diff -ruN a/tb/tb_seoul_trk.sv b/tb/tb_seoul_trk.sv
--- a/tb/tb_seoul_trk.sv	2026-12-23 23:01:04.028445152 +0000
+++ b/tb/tb_seoul_trk.sv	2026-12-23 23:01:04.248537558 +0000
@@ -356,6 +356,62 @@
     end
   endfunction
 
+  // rotation at the pose port
+  // The port shows R >> 2 in s16.14, so an internal R within 1e-4 of orthonormal can read up to
+  // 2.586e-4 of |R^T R - I| there, 69,414 in units of 2^-28.
+  localparam longint ROTATION_LIMIT = 69414;
+  localparam real ROTATION_UNITS = 268435456.0;
+  longint rotation_worst = 0;
+  int rotation_worst_pose = 0;
+
+  function automatic longint rotation_departure(logic [191:0] pose);
+    longint field [9];
+    longint element;
+    longint worst;
+    for (int e = 0; e < 9; e++) begin
+      field[e] = longint'($signed(pose[16 * e +: 16]));
+    end
+    worst = 0;
+    for (int i = 0; i < 3; i++) begin
+      for (int j = i; j < 3; j++) begin
+        element = field[i] * field[j] + field[3 + i] * field[3 + j] + field[6 + i] * field[6 + j];
+        if (i == j) begin
+          element -= 64'sd1 << 28;
+        end
+        if (element < 0) begin
+          element = -element;
+        end
+        if (element > worst) begin
+          worst = element;
+        end
+      end
+    end
+    return worst;
+  endfunction
+
+  function automatic void check_rotation(logic [191:0] pose);
+    longint departure;
+    if (^pose[143:0] === 1'bx) begin
+      fail($sformatf("pose %0d has an unknown rotation, so its orthogonality cannot be judged", poses_taken));
+      return;
+    end
+    departure = rotation_departure(pose);
+    if (departure > rotation_worst) begin
+      rotation_worst = departure;
+      rotation_worst_pose = poses_taken;
+    end
+    if (departure > ROTATION_LIMIT) begin
+      fail($sformatf("pose %0d: max |R^T R - I| of the port's rotation is %0d x 2^-28 (%0.3e), above the limit of %0d (%0.3e)",
+                     poses_taken, departure, real'(departure) / ROTATION_UNITS, ROTATION_LIMIT, real'(ROTATION_LIMIT) / ROTATION_UNITS));
+    end
+  endfunction
+
+  function automatic void report_rotation();
+    $display("rotation: largest max |R^T R - I| at the pose port %0d x 2^-28 (%0.3e) at pose %0d of %0d, limit %0d",
+             rotation_worst, real'(rotation_worst) / ROTATION_UNITS, rotation_worst_pose, poses_taken, ROTATION_LIMIT);
+    $display("FIGURE rotation_departure %0d", rotation_worst);
+  endfunction
+
   // level p is cam_ready[p] for p below 4, rec_ready for 4 and pose_valid for 5
   function automatic string level_name(int p);
     if (p < 4) begin
@@ -553,6 +609,7 @@
 
       if (pose_fire) begin
         take_pose({pose_tag, pose_data});
+        check_rotation(pose_data);
       end
     end
 
@@ -2531,6 +2588,42 @@
     end
   endtask
 
+  // one keyframe and the pool frames of schedule.hex, {number[7:0], pool frame[7:0]} a line
+  logic [16:0] schedule_lines [EXPECT_LINES];
+  int schedule_count;
+
+  task automatic run_long();
+    string name;
+    name = {case_dir, "/schedule.hex"};
+    schedule_count = 0;
+    if (need_file(name)) begin
+      for (int i = 0; i < EXPECT_LINES; i++) begin
+        schedule_lines[i] = {1'b1, 16'h0};
+      end
+      $readmemh(name, schedule_lines);
+      while (schedule_count < EXPECT_LINES && !schedule_lines[schedule_count][16]) begin
+        schedule_count++;
+      end
+    end
+    if (schedule_count != expect_count) begin
+      fail($sformatf("schedule.hex lists %0d frames and expect.hex %0d poses", schedule_count, expect_count));
+    end
+
+    // a frame takes about 5,700 cycles at four iterations
+    watchdog_ns = $realtime + 40000.0 * core_period + 8000.0 * core_period * schedule_count;
+    set_run(1'b1);
+    expect_poses(0, expect_count);
+    send_keyframe("kf0.hex");
+    wait_switch();
+    for (int f = 0; f < schedule_count; f++) begin
+      start_frame(int'(schedule_lines[f][7:0]), int'(schedule_lines[f][15:8]));
+    end
+    for (int f = 1; f <= schedule_count; f++) begin
+      wait_until(UNTIL_POSES, f, 20000);
+    end
+    wait_until(UNTIL_STREAMS, 0, 1000);
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test)) begin
       test = "workload";
@@ -2599,9 +2692,11 @@
       "reset_both": reset_sequence(RESET_BOTH);
       "bist": run_bist();
       "registers": run_registers();
+      "long": run_long();
       default: fail($sformatf("unknown test %s", test));
     endcase
     final_checks();
+    report_rotation();
     if (test == "workload") begin
       report_figures();
     end
