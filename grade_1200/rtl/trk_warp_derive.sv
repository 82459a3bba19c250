module trk_warp_derive
  import trk_arith_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            running,
  input  logic [6:0]                      time_step,
  input  logic                            next_running,
  input  logic [6:0]                      next_time_step,
  input  logic [TRACKED_STEPS-1:0]        next_step_at,
  input  logic [95:0]                     intrinsics,
  input  logic [15:0]                     huber,
  input  logic signed [2:0][2:0][15:0]    camera_rotation,
  input  logic signed [2:0][15:0]         camera_translation,
  input  logic [7:0]                      result_valid,
  input  logic signed [7:0][17:0]         results,
  output issue_t      [7:0]               next_issues,
  output logic        [7:0][SOURCES-1:0]  a_select,
  output logic        [7:0][SOURCES-1:0]  b_select,
  output row_source_t [1:0]               next_row_select,
  output logic [1:0]                      rotation_camera,
  output logic [1:0]                      next_rotation_camera,
  output logic [1:0]                      beat_camera,
  output logic signed [2:0][2:0][15:0]    held_rotation,
  output logic signed [2:0][15:0]         held_translation,
  output logic signed [SOURCES-1:0][18:0] sources,
  output logic                            warp_valid,
  output logic [1:0]                      warp_camera,
  output logic [1:0]                      warp_beat,
  output logic [127:0]                    warp_data,
  output logic                            warps_done
);

  // Row tasks of the four cameras. The Q and d of camera c are held at HOLD_TIME[c] for its
  // transform rows, and its extrinsics at CAMERA_TIME[c]. The rotation rows of the next camera
  // start after CAMERA_TIME[c], as they read the extrinsics through the same multiplexer, and
  // write Q only after HOLD_TIME[c].
  typedef struct packed {
    logic [6:0] start;
    logic       slot;
    phase_t     phase;
    logic [1:0] row;
    logic [1:0] camera;
  } task_t;

  localparam int TASKS = 24;

  localparam task_t SCHEDULE [TASKS] = '{
    '{7'd31, 1'b0, PHASE_ROTATE,    2'd0, 2'd0},
    '{7'd31, 1'b1, PHASE_ROTATE,    2'd1, 2'd0},
    '{7'd34, 1'b0, PHASE_ROTATE,    2'd2, 2'd0},
    '{7'd38, 1'b0, PHASE_ROTATE,    2'd0, 2'd1},
    '{7'd38, 1'b1, PHASE_ROTATE,    2'd1, 2'd1},
    '{7'd41, 1'b0, PHASE_TRANSFORM, 2'd1, 2'd0},
    '{7'd41, 1'b1, PHASE_TRANSFORM, 2'd0, 2'd0},
    '{7'd44, 1'b0, PHASE_ROTATE,    2'd2, 2'd1},
    '{7'd44, 1'b1, PHASE_TRANSFORM, 2'd2, 2'd0},
    '{7'd48, 1'b0, PHASE_ROTATE,    2'd0, 2'd2},
    '{7'd48, 1'b1, PHASE_ROTATE,    2'd1, 2'd2},
    '{7'd51, 1'b0, PHASE_TRANSFORM, 2'd1, 2'd1},
    '{7'd51, 1'b1, PHASE_TRANSFORM, 2'd0, 2'd1},
    '{7'd54, 1'b0, PHASE_ROTATE,    2'd2, 2'd2},
    '{7'd54, 1'b1, PHASE_TRANSFORM, 2'd2, 2'd1},
    '{7'd58, 1'b0, PHASE_ROTATE,    2'd0, 2'd3},
    '{7'd58, 1'b1, PHASE_ROTATE,    2'd1, 2'd3},
    '{7'd61, 1'b0, PHASE_TRANSFORM, 2'd1, 2'd2},
    '{7'd61, 1'b1, PHASE_TRANSFORM, 2'd0, 2'd2},
    '{7'd64, 1'b0, PHASE_ROTATE,    2'd2, 2'd3},
    '{7'd64, 1'b1, PHASE_TRANSFORM, 2'd2, 2'd2},
    '{7'd71, 1'b0, PHASE_TRANSFORM, 2'd1, 2'd3},
    '{7'd71, 1'b1, PHASE_TRANSFORM, 2'd0, 2'd3},
    '{7'd74, 1'b1, PHASE_TRANSFORM, 2'd2, 2'd3}
  };

  localparam int CAMERA_TIME [4] = '{37, 47, 57, 67};
  localparam int HOLD_TIME [4] = '{40, 50, 60, 70};
  localparam int BEAT_TIME [4] = '{49, 59, 69, 79};
  localparam int DONE_TIME = 82;

  function automatic logic at(logic [6:0] now, int offset);
    return now == 7'(offset);
  endfunction

  // the camera multiplexer follows the rotation rows, registered from the next step

  always_comb begin
    next_rotation_camera = 2'd3;
    for (int c = 2; c >= 0; c--) begin
      if (next_time_step <= 7'(CAMERA_TIME[c])) begin
        next_rotation_camera = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    rotation_camera <= next_rotation_camera;
  end

  // unit controls of the next cycle, with their operand selects registered
  always_comb begin
    next_issues = '{default: ISSUE_IDLE};
    next_row_select = '{default: ROW_NONE};
    for (int t = 0; t < TASKS; t++) begin
      for (int k = 0; k < 3; k++) begin
        if (next_step_at[SCHEDULE[t].start + k]) begin
          next_row_select[SCHEDULE[t].slot] = row_source(SCHEDULE[t].phase, SCHEDULE[t].row, k);
          for (int j = 0; j < 4; j++) begin
            next_issues[4 * SCHEDULE[t].slot + j] = row_step(SCHEDULE[t].phase, SCHEDULE[t].row,
                                                             SCHEDULE[t].slot, j, k);
          end
        end
      end
    end
  end

  function automatic logic [1:0][7:0][SOURCES-1:0] used_sources();
    logic [1:0][7:0][SOURCES-1:0] used;
    issue_t                       step;
    used = '0;
    for (int t = 0; t < TASKS; t++) begin
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 4; j++) begin
          step = row_step(SCHEDULE[t].phase, SCHEDULE[t].row, SCHEDULE[t].slot, j, k);
          used[0][4 * SCHEDULE[t].slot + j][step.a] = 1'b1;
          used[1][4 * SCHEDULE[t].slot + j][step.b] = 1'b1;
        end
      end
    end
    return used;
  endfunction

  localparam logic [1:0][7:0][SOURCES-1:0] USED = used_sources();

  trk_operand_select #(
    .A_USED (USED[0]),
    .B_USED (USED[1])
  ) u_select (
    .clk         (clk),
    .next_issues (next_issues),
    .a_select    (a_select),
    .b_select    (b_select)
  );

  // Q and d of the rotation rows, Rw and tw of the transform rows
  logic [2:0] rotated;
  logic [2:0] transformed;

  always_comb begin
    rotated = '0;
    transformed = '0;
    for (int t = 0; t < TASKS; t++) begin
      if (running && at(time_step, SCHEDULE[t].start + 5)) begin
        if (SCHEDULE[t].phase == PHASE_ROTATE) begin
          rotated[SCHEDULE[t].row] = 1'b1;
        end else begin
          transformed[SCHEDULE[t].row] = 1'b1;
        end
      end
    end
  end

  logic signed [2:0][3:0][17:0] rotation_rows;
  logic signed [2:0][3:0][17:0] held_rows;
  logic signed [2:0][3:0][17:0] transform_rows;
  logic                         hold;
  logic                         take_camera;

  always_comb begin
    hold = 1'b0;
    take_camera = 1'b0;
    for (int c = 0; c < 4; c++) begin
      hold |= running && at(time_step, HOLD_TIME[c]);
      take_camera |= running && at(time_step, CAMERA_TIME[c]);
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_row
    // row 1 takes rotation rows on slot 1 and transform rows on slot 0, rows 0 and 2 the other way
    localparam int ROTATE_SLOT = i == 1 ? 1 : 0;
    localparam int TRANSFORM_SLOT = i == 1 ? 0 : 1;

    for (genvar j = 0; j < 4; j++) begin : g_column
      trk_gated_register #(
        .WIDTH (18)
      ) u_rotation (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (rotated[i] && result_valid[4 * ROTATE_SLOT + j]),
        .d       (results[4 * ROTATE_SLOT + j]),
        .q       (rotation_rows[i][j])
      );

      trk_gated_register #(
        .WIDTH (18)
      ) u_held (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (hold),
        .d       (rotation_rows[i][j]),
        .q       (held_rows[i][j])
      );

      trk_gated_register #(
        .WIDTH (18)
      ) u_transform (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (transformed[i] && result_valid[4 * TRANSFORM_SLOT + j]),
        .d       (results[4 * TRANSFORM_SLOT + j]),
        .q       (transform_rows[i][j])
      );
    end
  end

  // extrinsics of the camera whose transform rows come next
  trk_gated_register #(
    .WIDTH (192)
  ) u_camera (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (take_camera),
    .d       ({camera_translation, camera_rotation}),
    .q       ({held_translation, held_rotation})
  );

  always_comb begin
    sources = '0;
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 3; j++) begin
        sources[SRC_QB00 + 3 * k + j] = 19'($signed(held_rows[k][j]));
      end
      sources[SRC_DB0 + k] = 19'($signed(held_rows[k][3]));
    end
  end

  // beats of each camera, then the done pulse, registered toward the downlink
  logic       beat_next;
  logic [1:0] camera_next;
  logic [1:0] beat_index_next;
  logic       done_next;

  always_comb begin
    beat_next = 1'b0;
    camera_next = '0;
    beat_index_next = '0;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 3; b++) begin
        if (running && at(time_step, BEAT_TIME[c] + b - 1)) begin
          beat_next = 1'b1;
          camera_next = 2'(c);
          beat_index_next = 2'(b);
        end
      end
    end
    done_next = running && at(time_step, DONE_TIME - 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_valid <= 1'b0;
      warp_camera <= '0;
      warp_beat <= '0;
      warps_done <= 1'b0;
    end else begin
      warp_valid <= beat_next;
      warps_done <= done_next;
      if (beat_next) begin
        warp_camera <= camera_next;
        warp_beat <= beat_index_next;
      end
    end
  end

  // intrinsics of the camera whose beats begin, held for its third beat, the camera multiplexer
  // registered from the next step
  logic [111:0] held_intrinsics;
  logic [1:0]   next_beat_camera;

  always_comb begin
    next_beat_camera = '0;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 3; b++) begin
        if (next_running && at(next_time_step, BEAT_TIME[c] + b - 1)) begin
          next_beat_camera = 2'(c);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_camera <= next_beat_camera;
  end

  trk_gated_register #(
    .WIDTH (112)
  ) u_intrinsics (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (beat_next && beat_index_next == 2'd0),
    .d       ({huber, intrinsics}),
    .q       (held_intrinsics)
  );

  always_comb begin
    case (warp_beat)
      2'd0: begin
        warp_data = {20'd0, transform_rows[1][2], transform_rows[1][1], transform_rows[1][0],
                     transform_rows[0][2], transform_rows[0][1], transform_rows[0][0]};
      end
      2'd1: begin
        warp_data = {20'd0, transform_rows[2][3], transform_rows[1][3], transform_rows[0][3],
                     transform_rows[2][2], transform_rows[2][1], transform_rows[2][0]};
      end
      default: begin
        warp_data = {16'd0, held_intrinsics};
      end
    endcase
  end

endmodule
