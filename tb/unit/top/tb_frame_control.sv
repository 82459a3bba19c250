module tb_frame_control;

  logic clk = 1'b0;
  int   errors = 0;
  int   checks = 0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle++;
  end

  logic                  rst_n;
  logic                  running;
  logic                  keyframe_active;
  logic                  store_full;
  logic                  switch_busy;
  logic                  bist_active;
  logic                  clear;
  logic                  status_clear;
  logic [3:0]            iterations;
  logic [3:0]            frame_held;
  logic [3:0][7:0]       frame_number;
  logic [3:0]            gradient_done;
  logic [3:0][47:0]      cost;
  logic [3:0][9:0]       count;
  logic [3:0][5:0][41:0] gradients;
  logic [3:0]            bist_result;
  logic [3:0][7:0]       bist_fail;
  logic                  warp_start;
  logic                  update_start;
  logic                  warp_valid;
  logic [1:0]            warp_camera;
  logic [1:0]            warp_beat;
  logic [127:0]          warp_data;
  logic                  warps_done;
  logic                  warp_write;
  logic [3:0]            start_request;
  logic [3:0]            release_request;
  logic                  pose_full;
  logic                  pose_load;
  logic                  tracking;
  logic                  frame_realigned;
  logic [7:0]            frames_tracked;
  logic [7:0]            last_frame;
  logic [31:0]           cost_status;
  logic [11:0]           count_total;
  logic [15:0]           update_max;
  logic [191:0]          rig_pose;
  logic [7:0]            active_tag;
  logic [191:0]          pose_data;
  logic [7:0]            pose_tag;
  logic                  pose_valid;
  logic                  pose_ready;
  logic [3:0][9:0]       active_counts;
  logic                  row_write;
  logic [1:0]            row_camera;
  logic [8:0]            row_index;
  logic [127:0]          row_data;
  logic                  bist_command;
  logic [3:0]            dl_valid;
  logic [9:0]            dl_addr;
  logic [127:0]          dl_data;
  logic [3:0]            ul_valid;
  logic [3:0]            ul_last;
  logic [3:0][63:0]      ul_data;

  trk_frame_control u_frame (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .running         (running),
    .keyframe_active (keyframe_active),
    .store_full      (store_full),
    .switch_busy     (switch_busy),
    .bist_active     (bist_active),
    .clear           (clear),
    .status_clear    (status_clear),
    .iterations      (iterations),
    .frame_held      (frame_held),
    .frame_number    (frame_number),
    .gradient_done   (gradient_done),
    .cost            (cost),
    .count           (count),
    .warp_start      (warp_start),
    .update_start    (update_start),
    .warp_valid      (warp_valid),
    .warp_camera     (warp_camera),
    .warp_beat       (warp_beat),
    .warps_done      (warps_done),
    .warp_write      (warp_write),
    .start_request   (start_request),
    .release_request (release_request),
    .pose_full       (pose_full),
    .pose_load       (pose_load),
    .tracking        (tracking),
    .frame_realigned (frame_realigned),
    .frames_tracked  (frames_tracked),
    .last_frame      (last_frame),
    .cost_status     (cost_status),
    .count_total     (count_total),
    .update_max      (update_max)
  );

  trk_pose_port u_pose (
    .clk        (clk),
    .port_open  (rst_n),
    .scan_en    (1'b0),
    .load       (pose_load),
    .pose       (rig_pose),
    .tag        (active_tag),
    .full       (pose_full),
    .pose_data  (pose_data),
    .pose_tag   (pose_tag),
    .pose_valid (pose_valid),
    .pose_ready (pose_ready)
  );

  trk_downlink u_downlink (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .row_write       (row_write),
    .row_camera      (row_camera),
    .row_index       (row_index),
    .row_data        (row_data),
    .warp_write      (warp_write),
    .warp_camera     (warp_camera),
    .warp_beat       (warp_beat),
    .warp_data       (warp_data),
    .start_request   (start_request),
    .start_count     (active_counts),
    .release_request (release_request),
    .bist_request    (bist_command),
    .dl_valid        (dl_valid),
    .dl_addr         (dl_addr),
    .dl_data         (dl_data)
  );

  for (genvar camera = 0; camera < 4; camera++) begin : g_uplink
    trk_uplink_receive u_uplink (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .ul_valid      (ul_valid[camera]),
      .ul_last       (ul_last[camera]),
      .ul_data       (ul_data[camera]),
      .frame_held    (frame_held[camera]),
      .frame_number  (frame_number[camera]),
      .gradient_done (gradient_done[camera]),
      .gradient      (gradients[camera]),
      .cost          (cost[camera]),
      .count         (count[camera]),
      .bist_result   (bist_result[camera]),
      .bist_fail     (bist_fail[camera])
    );
  end

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("at %0t FAIL %s", $time, what);
    end
  endtask

  // partition models: uplink beat queues
  logic [64:0] uplink_queue[4][$];
  int          held_number[4];
  logic        held[4];
  logic        sampling[4];
  int          warp_beats_seen[4];
  logic [127:0] warp_seen[4][3];
  logic [5:0][41:0] sent_gradient[4];
  logic [47:0] sent_cost[4];
  logic [9:0]  sent_count[4];
  int          starts_seen[4];
  int          releases_seen[4];
  int          bist_commands_seen[4];
  int          rows_seen[4];
  logic [127:0] rows_written[4][512];
  int          last_uplink_cycle;
  int          first_warp_cycle;
  int          measured_update_max;
  logic        measuring;
  logic        zero_latency = 1'b0;

  always @(posedge clk) begin
    #1;
    for (int camera = 0; camera < 4; camera++) begin
      if (uplink_queue[camera].size() != 0) begin
        {ul_last[camera], ul_data[camera]} = uplink_queue[camera].pop_front();
        ul_valid[camera] = 1'b1;
      end else begin
        ul_valid[camera] = 1'b0;
        ul_last[camera] = 1'b0;
        ul_data[camera] = {$urandom(), $urandom()};
      end
    end
  end

  task automatic send_frame_held(input int camera, input int number);
    uplink_queue[camera].push_back({1'b1, 4'h1, 52'd0, 8'(number)});
    held_number[camera] = number;
    held[camera] = 1'b1;
  endtask

  task automatic send_gradient(input int camera);
    for (int k = 0; k < 6; k++) begin
      sent_gradient[camera][k] = {$urandom(), $urandom()};
      uplink_queue[camera].push_back({1'b0, 4'h2, 18'd0, sent_gradient[camera][k]});
    end
    sent_cost[camera] = $urandom_range(0, 1) ? {$urandom(), $urandom()} : 48'hFFFF_FFFF_FF00 + 48'($urandom_range(0, 255));
    sent_count[camera] = 10'($urandom());
    uplink_queue[camera].push_back({1'b1, 4'h3, 2'd0, sent_count[camera], sent_cost[camera]});
  endtask

  // what the partitions see on the downlink, one cycle after the top's register
  always @(negedge clk) begin
    if (rst_n) begin
      if (dl_valid != 4'd0 && dl_addr == 10'h200 && measuring) begin
        first_warp_cycle = cycle;
        measuring = 1'b0;
        if (first_warp_cycle - last_uplink_cycle > measured_update_max) begin
          measured_update_max = first_warp_cycle - last_uplink_cycle;
        end
      end
      for (int camera = 0; camera < 4; camera++) begin
        if (dl_valid[camera]) begin
          if (dl_addr < 10'h200) begin
            rows_written[camera][dl_addr[8:0]] = dl_data;
            rows_seen[camera]++;
          end else if (dl_addr <= 10'h202) begin
            check(dl_valid == 4'd1 << camera, "warp beat goes to one camera");
            warp_seen[camera][dl_addr - 10'h200] = dl_data;
            warp_beats_seen[camera]++;
          end else if (dl_addr == 10'h203) begin
            check(dl_valid == 4'd1 << camera, "start goes to one camera");
            check(held[camera] && !sampling[camera], $sformatf("start to camera %0d holding a frame", camera));
            check(warp_beats_seen[camera] == 3, $sformatf("start to camera %0d after its three warp beats", camera));
            check(dl_data == {118'd0, active_counts[camera]}, $sformatf("start to camera %0d carries its pixel count", camera));
            warp_beats_seen[camera] = 0;
            starts_seen[camera]++;
            sampling[camera] = 1'b1;
            fork
              automatic int target = camera;
              begin
                if (!zero_latency || active_counts[target] != 0) begin
                  repeat ($urandom_range(30, 80)) @(posedge clk);
                end
                send_gradient(target);
                sampling[target] = 1'b0;
              end
            join_none
          end else if (dl_addr == 10'h204) begin
            check(dl_data == 128'd0, "release carries no data");
            held[camera] = 1'b0;
            releases_seen[camera]++;
          end else if (dl_addr == 10'h205) begin
            check(dl_valid == 4'hF, "bist goes to all four");
            bist_commands_seen[camera]++;
          end else begin
            check(1'b0, "unknown downlink address");
          end
        end
      end
    end
  end

  // the last uplink beat of an iteration that another iteration follows, as registered at the top
  int gradients_in;
  int updates_in_frame;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int camera = 0; camera < 4; camera++) begin
        if (ul_valid[camera] && ul_last[camera] && ul_data[camera][63:60] == 4'h3) begin
          gradients_in++;
          if (gradients_in % 4 == 0 && updates_in_frame < (iterations == 0 ? 1 : iterations) - 1) begin
            last_uplink_cycle = cycle + 1;
            measuring = 1'b1;
          end
        end
      end
    end
  end

  // arithmetic unit model
  int           warp_phases = 0;
  int           update_phases = 0;
  logic [191:0] model_pose;
  logic [3:0][5:0][41:0] gradients_at_update;
  logic         gradients_in_use = 1'b0;
  int           warp_gap = 0;

  assign rig_pose = model_pose;

  task automatic emit_warps();
    // the update reads the gradients only before its first warp beat, so partitions may be started from here on
    gradients_in_use = 1'b0;
    for (int camera = 0; camera < 4; camera++) begin
      for (int beat = 0; beat < 3; beat++) begin
        warp_valid = 1'b1;
        warp_camera = 2'(camera);
        warp_beat = 2'(beat);
        warp_data = {$urandom(), $urandom(), $urandom(), $urandom()};
        @(posedge clk);
        #1;
        warp_valid = 1'b0;
        if (warp_gap != 0) begin
          repeat ($urandom_range(0, warp_gap)) @(posedge clk);
          #1;
        end
      end
    end
    warps_done = 1'b1;
    @(posedge clk);
    #1;
    warps_done = 1'b0;
    gradients_in_use = 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst_n && warp_start) begin
      warp_phases++;
      updates_in_frame = 0;
      gradients_in = 0;
      fork
        begin
          #1;
          repeat (5) @(posedge clk);
          #1;
          emit_warps();
        end
      join_none
    end
    if (rst_n && update_start) begin
      update_phases++;
      updates_in_frame++;
      gradients_at_update = gradients;
      gradients_in_use = 1'b1;
      for (int camera = 0; camera < 4; camera++) begin
        check(gradients[camera] == sent_gradient[camera], $sformatf("gradient of camera %0d as sent", camera));
      end
      fork
        begin
          #1;
          repeat (40) @(posedge clk);
          #1;
          model_pose = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
          emit_warps();
        end
      join_none
    end
    if (gradients_in_use && gradients != gradients_at_update) begin
      check(1'b0, "gradients stable from update_start until the first warp beat");
    end
  end

  // expected totals
  function automatic logic [31:0] expected_cost();
    logic [49:0] sum = 0;
    for (int camera = 0; camera < 4; camera++) begin
      sum += 50'(sent_cost[camera]);
    end
    return sum >= 50'h1_0000_0000_0000 ? 32'hFFFFFFFF : sum[47:16];
  endfunction

  function automatic logic [11:0] expected_count();
    logic [11:0] sum = 0;
    for (int camera = 0; camera < 4; camera++) begin
      sum += 12'(sent_count[camera]);
    end
    return sum;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic wait_until_idle(input int limit);
    int waited = 0;
    wait_cycles(2);
    while (tracking && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(10);
  endtask

  // one frame of equal numbers, all iterations, checked at the pose port
  task automatic track_frame(input int number, input int iteration_count, input string name);
    int phases_before;
    int updates_before;
    int tracked_before;
    int starts_before[4];
    int releases_before[4];
    logic [191:0] pose_before_release;
    phases_before = warp_phases;
    updates_before = update_phases;
    tracked_before = frames_tracked;
    for (int camera = 0; camera < 4; camera++) begin
      starts_before[camera] = starts_seen[camera];
      releases_before[camera] = releases_seen[camera];
    end
    iterations = 4'(iteration_count);
    for (int camera = 0; camera < 4; camera++) begin
      send_frame_held(camera, number);
    end
    wait_cycles($urandom_range(5, 10));
    wait_until_idle(20000);
    check(warp_phases == phases_before + 1, {name, ": one warp phase"});
    check(update_phases == updates_before + (iteration_count == 0 ? 1 : iteration_count), {name, ": one update an iteration"});
    for (int camera = 0; camera < 4; camera++) begin
      check(starts_seen[camera] == starts_before[camera] + (iteration_count == 0 ? 1 : iteration_count), $sformatf("%s: starts of camera %0d", name, camera));
      check(releases_seen[camera] == releases_before[camera] + 1, $sformatf("%s: camera %0d released", name, camera));
      check(warp_beats_seen[camera] == 0, $sformatf("%s: no warps after the last update to camera %0d", name, camera));
    end
    check(pose_valid, {name, ": pose offered"});
    check(pose_data == model_pose, {name, ": pose from the unit"});
    check(pose_tag == active_tag, {name, ": tag of the active keyframe"});
    check(frames_tracked == 8'(tracked_before + 1), {name, ": frames tracked"});
    check(last_frame == 8'(number), {name, ": last frame number"});
    check(cost_status == expected_cost(), $sformatf("%s: cost %h expected %h", name, cost_status, expected_cost()));
    check(count_total == expected_count(), {name, ": count"});
  endtask

  task automatic take_pose();
    pose_ready = 1'b1;
    wait_cycles(1);
    pose_ready = 1'b0;
    check(!pose_valid, "pose taken once");
  endtask

  initial begin
    #20000000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    rst_n = 1'b0;
    running = 1'b0;
    keyframe_active = 1'b0;
    store_full = 1'b0;
    switch_busy = 1'b0;
    bist_active = 1'b0;
    clear = 1'b0;
    status_clear = 1'b0;
    iterations = 4'd3;
    warp_valid = 1'b0;
    warp_camera = 2'd0;
    warp_beat = 2'd0;
    warp_data = '0;
    warps_done = 1'b0;
    pose_ready = 1'b0;
    active_tag = 8'h3C;
    row_write = 1'b0;
    row_camera = 2'd0;
    row_index = 9'd0;
    row_data = '0;
    bist_command = 1'b0;
    model_pose = '0;
    measuring = 1'b0;
    measured_update_max = 0;
    gradients_in = 0;
    updates_in_frame = 0;
    for (int camera = 0; camera < 4; camera++) begin
      active_counts[camera] = 10'($urandom_range(1, 512));
      held[camera] = 1'b0;
      sampling[camera] = 1'b0;
      warp_beats_seen[camera] = 0;
      starts_seen[camera] = 0;
      releases_seen[camera] = 0;
      bist_commands_seen[camera] = 0;
      rows_seen[camera] = 0;
    end
    wait_cycles(4);
    rst_n = 1'b1;
    status_clear = 1'b1;
    wait_cycles(1);
    status_clear = 1'b0;
    check(pose_valid == 1'b0, "no pose after reset");

    // held frames wait without a keyframe, without run, and behind a full store or a switch
    for (int camera = 0; camera < 4; camera++) begin
      send_frame_held(camera, 5);
    end
    wait_cycles(50);
    check(!tracking, "frames wait with no keyframe and no run");
    running = 1'b1;
    wait_cycles(20);
    check(!tracking, "frames wait with no keyframe");
    keyframe_active = 1'b1;
    store_full = 1'b1;
    wait_cycles(20);
    check(!tracking, "a full store goes first");
    store_full = 1'b0;
    switch_busy = 1'b1;
    wait_cycles(20);
    check(!tracking, "frames wait for the switch");
    switch_busy = 1'b0;
    wait_until_idle(20000);
    check(warp_phases == 1 && update_phases == 3, "first frame tracked with three iterations");
    check(pose_valid && pose_data == model_pose && pose_tag == 8'h3C, "first pose");
    check(last_frame == 8'd5 && frames_tracked == 8'd1, "first frame counted");
    check(update_max == 16'(measured_update_max), $sformatf("update_max %0d measured %0d", update_max, measured_update_max));
    check(!frame_realigned, "no realignment yet");

    // the pose register holds while pose_ready is low, and the next frame waits for it
    for (int camera = 0; camera < 4; camera++) begin
      send_frame_held(camera, 6);
    end
    begin
      logic [191:0] offered;
      offered = pose_data;
      repeat (200) begin
        wait_cycles(1);
        check(pose_valid && pose_data == offered, "pose holds while not taken");
      end
      check(!tracking && warp_phases == 1, "next frame waits for the pose register");
    end
    take_pose();
    wait_until_idle(20000);
    check(warp_phases == 2 && last_frame == 8'd6, "frame after the pose was taken");
    take_pose();

    // random frames with random iteration counts
    for (int trial = 0; trial < 12; trial++) begin
      warp_gap = $urandom_range(0, 3);
      zero_latency = $urandom_range(0, 1);
      for (int camera = 0; camera < 4; camera++) begin
        active_counts[camera] = 10'($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 512));
      end
      track_frame(7 + trial, $urandom_range(0, 15), $sformatf("frame %0d", 7 + trial));
      take_pose();
    end
    check(update_max == 16'(measured_update_max), $sformatf("update_max %0d measured %0d", update_max, measured_update_max));
    zero_latency = 1'b0;
    $display("update_max %0d cycles", update_max);

    // realignment: older frames are released, modulo 256, and the rest wait for them
    begin
      static int cases[5][4] = '{'{30, 31, 31, 30}, '{255, 0, 0, 0}, '{0, 255, 255, 255}, '{40, 168, 40, 168}, '{50, 52, 51, 52}};
      static logic [3:0] expected[5] = '{4'b1001, 4'b0001, 4'b1110, 4'b1111, 4'b0101};
      static int newest[5] = '{31, 0, 0, 0, 52};
      for (int test_case = 0; test_case < 5; test_case++) begin
        int releases_before[4];
        int phases_before;
        logic [3:0] released;
        clear = 1'b1;
        wait_cycles(1);
        clear = 1'b0;
        phases_before = warp_phases;
        for (int camera = 0; camera < 4; camera++) begin
          held[camera] = 1'b0;
          releases_before[camera] = releases_seen[camera];
          send_frame_held(camera, cases[test_case][camera]);
        end
        wait_cycles(30);
        for (int camera = 0; camera < 4; camera++) begin
          released[camera] = releases_seen[camera] != releases_before[camera];
        end
        check(released == expected[test_case], $sformatf("realignment case %0d released %b expected %b", test_case, released, expected[test_case]));
        check(!tracking && warp_phases == phases_before, "no tracking on different numbers");
        check(frame_realigned, "frame_realigned set");
        if (test_case != 3) begin
          for (int camera = 0; camera < 4; camera++) begin
            if (released[camera]) begin
              send_frame_held(camera, newest[test_case]);
            end
          end
          wait_cycles(20);
          wait_until_idle(20000);
          check(warp_phases == phases_before + 1 && last_frame == 8'(newest[test_case]), $sformatf("realignment case %0d tracks frame %0d", test_case, newest[test_case]));
          take_pose();
        end
      end
    end

    // rows and commands share the bus, rows never wait
    begin
      int rows_before[4];
      for (int camera = 0; camera < 4; camera++) begin
        rows_before[camera] = rows_seen[camera];
      end
      fork
        begin
          for (int index = 0; index < 40; index++) begin
            row_write = 1'b1;
            row_camera = 2'(index % 4);
            row_index = 9'(index / 4);
            row_data = {4'd0, 124'(index * 1000003)};
            wait_cycles(1);
          end
          row_write = 1'b0;
        end
        begin
          wait_cycles(3);
          bist_command = 1'b1;
          wait_cycles(1);
          bist_command = 1'b0;
        end
      join
      wait_cycles(5);
      for (int camera = 0; camera < 4; camera++) begin
        check(rows_seen[camera] == rows_before[camera] + 10, $sformatf("ten rows to camera %0d", camera));
        for (int index = 0; index < 10; index++) begin
          check(rows_written[camera][index] == {4'd0, 124'((4 * index + camera) * 1000003)}, "row data and index");
        end
        check(bist_commands_seen[camera] == 1, "bist command after the rows");
      end
    end

    // bist end clears the held frames
    for (int camera = 0; camera < 3; camera++) begin
      send_frame_held(camera, 200);
    end
    wait_cycles(20);
    bist_active = 1'b1;
    wait_cycles(10);
    clear = 1'b1;
    wait_cycles(1);
    clear = 1'b0;
    bist_active = 1'b0;
    send_frame_held(3, 200);
    wait_cycles(100);
    check(!tracking, "held frames cleared by the end of bist");

    // status data kept over a reset until the settle clear
    begin
      logic [7:0] tracked;
      tracked = frames_tracked;
      rst_n = 1'b0;
      wait_cycles(8);
      check(!pose_valid, "pose_valid low in reset");
      rst_n = 1'b1;
      wait_cycles(2);
      check(frames_tracked == tracked, "status data kept over the reset");
      status_clear = 1'b1;
      wait_cycles(1);
      status_clear = 1'b0;
      check(frames_tracked == 8'd0 && update_max == 16'd0, "status data cleared after the settle time");
      check(!frame_realigned, "frame_realigned cleared by reset");
    end

    $display("checks %0d", checks);
    if (errors == 0 && checks > 500) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("frame control bench failed");
    end
    $finish;
  end

endmodule
