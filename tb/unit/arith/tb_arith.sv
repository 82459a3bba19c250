module tb_arith;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                  scan_en = 1'b0;
  logic [3:0][95:0]      camera_intrinsics;
  logic [3:0][143:0]     camera_rotation;
  logic [3:0][47:0]      camera_translation;
  logic [31:0]           damping;
  logic [31:0]           pivot_floor;
  logic [3:0]            jac_shift;
  logic [15:0]           huber;
  logic                  precompute_start;
  logic                  precompute_done;
  logic                  switch_begin;
  logic                  record_valid;
  logic [77:0]           record;
  logic [1:0]            record_camera;
  logic                  record_ready;
  logic                  row_valid;
  logic [127:0]          row;
  logic [1:0]            row_camera;
  logic                  rows_idle;
  logic                  solve_start;
  logic                  solve_done;
  logic                  degenerate;
  logic                  load_pose;
  logic [191:0]          header_pose;
  logic                  warp_start;
  logic                  update_start;
  logic [3:0][5:0][41:0] gradients;
  logic                  warp_valid;
  logic [1:0]            warp_camera;
  logic [1:0]            warp_beat;
  logic [127:0]          warp_data;
  logic                  warps_done;
  logic [191:0]          pose;

  trk_arith u_dut (.*);

  typedef struct {
    logic [1:0]   camera;
    logic [77:0]  record;
    logic [127:0] row;
  } record_t;

  typedef struct {
    logic [1007:0]      gradients;
    logic [11:0][127:0] beats;
    logic [191:0]       pose;
  } step_t;

  record_t records [$];
  record_t expected_rows [$];
  step_t   steps [$];
  logic    expected_degenerate;
  int      errors = 0;
  int      rows_checked = 0;
  int      beats_checked = 0;

  // scenario file
  initial begin
    string path;
    string kind;
    int    file;
    int    camera_index;
    record_t item;
    step_t   step;

    camera_index = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      case (kind)
        "C": begin
          void'($fscanf(file, "%h %h %h", camera_intrinsics[camera_index],
                        camera_rotation[camera_index], camera_translation[camera_index]));
          camera_index++;
        end
        "G": void'($fscanf(file, "%h %h %h %h", damping, pivot_floor, jac_shift, huber));
        "R": begin
          void'($fscanf(file, "%h %h %h", item.camera, item.record, item.row));
          records.push_back(item);
        end
        "S": void'($fscanf(file, "%h", expected_degenerate));
        "P": void'($fscanf(file, "%h", header_pose));
        "W", "U": begin
          step.gradients = '0;
          if (kind == "U") begin
            void'($fscanf(file, "%h", step.gradients));
          end
          for (int b = 0; b < 12; b++) begin
            void'($fscanf(file, "%h", step.beats[b]));
          end
          void'($fscanf(file, "%h", step.pose));
          steps.push_back(step);
        end
        default: $fatal(1, "unknown line %s in %s", kind, path);
      endcase
    end
    $fclose(file);
    if (camera_index != 4 || records.size() == 0 || steps.size() < 2) begin
      $fatal(1, "incomplete scenario in %s", path);
    end
  end

  initial begin
    #40000000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  // Outputs are taken on the falling edge too. Taken on the rising edge, a two-state simulator
  // can read a gated register after its update.

  // rows in record order
  always @(negedge clk) begin
    if (rst_n && row_valid) begin
      if (expected_rows.size() == 0) begin
        errors++;
        $display("unexpected row %h", row);
      end else begin
        rows_checked++;
        if (row !== expected_rows[0].row || row_camera !== expected_rows[0].camera) begin
          errors++;
          if (errors < 10) begin
            $display("row %0d: %h camera %0d, expected %h camera %0d", rows_checked - 1, row,
                     row_camera, expected_rows[0].row, expected_rows[0].camera);
          end
        end
        void'(expected_rows.pop_front());
      end
    end
  end

  // warp beats of one derivation, in camera and beat order
  logic [11:0][127:0] seen_beats;
  int                 beat_count;

  always @(negedge clk) begin
    if (rst_n && warp_valid) begin
      if (beat_count < 12) begin
        seen_beats[beat_count] <= warp_data;
        if (warp_camera !== 2'(beat_count / 3) || warp_beat !== 2'(beat_count % 3)) begin
          errors++;
          $display("beat %0d came as camera %0d beat %0d", beat_count, warp_camera, warp_beat);
        end
      end
      beat_count <= beat_count + 1;
    end
  end

  // inputs change on the falling edge, away from the gated clocks, and cycles count from the
  // rising edge that takes the start pulse
  task automatic derive(input int index, input bit with_update);
    int cycle;
    int first_beat;

    beat_count = 0;
    gradients = steps[index].gradients;
    update_start = with_update;
    warp_start = !with_update;
    @(negedge clk);
    update_start = 1'b0;
    warp_start = 1'b0;
    cycle = 1;
    first_beat = 0;
    while (!warps_done) begin
      if (warp_valid && first_beat == 0) begin
        first_beat = cycle;
      end
      @(negedge clk);
      cycle++;
      if (cycle > 500) begin
        $fatal(1, "no warps_done");
      end
    end
    @(negedge clk);
    if (with_update) begin
      $display("FIGURE update_first_beat_cycles %0d", first_beat);
      $display("FIGURE update_done_cycles %0d", cycle);
    end else begin
      $display("FIGURE warp_first_beat_cycles %0d", first_beat);
      $display("FIGURE warp_done_cycles %0d", cycle);
    end
    if (beat_count != 12) begin
      errors++;
      $display("step %0d: %0d beats", index, beat_count);
    end
    for (int b = 0; b < 12; b++) begin
      beats_checked++;
      if (seen_beats[b] !== steps[index].beats[b]) begin
        errors++;
        $display("step %0d camera %0d beat %0d: %h expected %h", index, b / 3, b % 3, seen_beats[b],
                 steps[index].beats[b]);
      end
    end
    if (pose !== steps[index].pose) begin
      errors++;
      $display("step %0d: pose %h expected %h", index, pose, steps[index].pose);
    end
  endtask

  task automatic wait_for(ref logic flag, input int limit, input string name, output int cycle);
    cycle = 1;
    while (!flag) begin
      @(negedge clk);
      cycle++;
      if (cycle > limit) begin
        $fatal(1, "no %s", name);
      end
    end
  endtask

  initial begin
    int cycle;
    int accepted;
    int first_accept;
    int last_accept;
    int camera_intervals;
    int camera_cycles;

    precompute_start = 1'b0;
    switch_begin = 1'b0;
    record_valid = 1'b0;
    record = '0;
    record_camera = '0;
    solve_start = 1'b0;
    load_pose = 1'b0;
    warp_start = 1'b0;
    update_start = 1'b0;
    gradients = '0;
    beat_count = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    wait (steps.size() > 0);

    // no control output is unknown once out of reset
    if ($isunknown({precompute_done, record_ready, row_valid, rows_idle, solve_done, degenerate,
                    warp_valid, warps_done})) begin
      errors++;
      $display("unknown control output after reset");
    end

    // configuration products
    precompute_start = 1'b1;
    @(negedge clk);
    precompute_start = 1'b0;
    wait_for(precompute_done, 100, "precompute_done", cycle);

    // keyframe switch, records offered as the record store does, a few cycles apart
    switch_begin = 1'b1;
    @(negedge clk);
    switch_begin = 1'b0;
    repeat (2) @(negedge clk);
    cycle = 0;
    accepted = 0;
    foreach (records[index]) begin
      expected_rows.push_back(records[index]);
      record_valid = 1'b1;
      record = records[index].record;
      record_camera = records[index].camera;
      while (!record_ready) begin
        @(negedge clk);
        cycle++;
      end
      if (accepted == 0) begin
        first_accept = cycle;
        camera_intervals = 0;
        camera_cycles = 0;
      end else if (records[index].camera == records[index - 1].camera) begin
        camera_intervals++;
        camera_cycles += cycle - last_accept;
      end
      accepted++;
      last_accept = cycle;
      @(negedge clk);
      cycle++;
      record_valid = 1'b0;
      repeat ($urandom_range(1, 3)) begin
        @(negedge clk);
        cycle++;
      end
    end
    repeat (3) @(negedge clk);
    wait_for(rows_idle, 1000, "rows_idle", cycle);
    $display("FIGURE cycles_per_record %0.2f",
             real'(last_accept - first_accept) / real'(records.size() - 1));
    $display("FIGURE cycles_per_record_of_one_camera %0.2f",
             real'(camera_cycles) / real'(camera_intervals));
    if (expected_rows.size() != 0) begin
      errors++;
      $display("%0d rows missing", expected_rows.size());
    end

    solve_start = 1'b1;
    @(negedge clk);
    solve_start = 1'b0;
    wait_for(solve_done, 10000, "solve_done", cycle);
    $display("FIGURE inversion_cycles %0d", cycle);
    if (degenerate !== expected_degenerate) begin
      errors++;
      $display("degenerate %b expected %b", degenerate, expected_degenerate);
    end
    @(negedge clk);
    load_pose = 1'b1;
    @(negedge clk);
    load_pose = 1'b0;
    @(negedge clk);

    // warps from the header pose, then updates
    derive(0, 1'b0);
    for (int index = 1; index < steps.size(); index++) begin
      repeat ($urandom_range(1, 20)) @(negedge clk);
      derive(index, 1'b1);
    end

    $display("%0d rows and %0d beats checked, %0d errors", rows_checked, beats_checked, errors);
    if (errors == 0 && rows_checked == records.size() && beats_checked == 12 * steps.size()) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("arithmetic unit bench failed");
    end
    $finish;
  end

endmodule
