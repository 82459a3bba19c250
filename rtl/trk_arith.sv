module trk_arith
  import trk_arith_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0][95:0]      camera_intrinsics,
  input  logic [3:0][143:0]     camera_rotation,
  input  logic [3:0][47:0]      camera_translation,
  input  logic [31:0]           damping,
  input  logic [31:0]           pivot_floor,
  input  logic [3:0]            jac_shift,
  input  logic [15:0]           huber,
  input  logic                  precompute_start,
  output logic                  precompute_done,
  input  logic                  switch_begin,
  input  logic                  record_valid,
  input  logic [77:0]           record,
  input  logic [1:0]            record_camera,
  output logic                  record_ready,
  output logic                  row_valid,
  output logic [127:0]          row,
  output logic [1:0]            row_camera,
  output logic                  rows_idle,
  input  logic                  solve_start,
  output logic                  solve_done,
  output logic                  degenerate,
  input  logic                  load_pose,
  input  logic [191:0]          header_pose,
  input  logic                  warp_start,
  input  logic                  update_start,
  input  logic [3:0][5:0][41:0] gradients,
  output logic                  warp_valid,
  output logic [1:0]            warp_camera,
  output logic [1:0]            warp_beat,
  output logic [127:0]          warp_data,
  output logic                  warps_done,
  output logic [191:0]          pose
);

  localparam int JACOBIAN = 0;
  localparam int PRECOMPUTE = 1;
  localparam int UPDATE = 2;
  localparam int WARP = 3;

  // the row quantization shift fans out to every quantizer, so it is taken from a local copy
  logic [3:0] row_shift;

  always_ff @(posedge clk) begin
    row_shift <= jac_shift;
  end

  // the update undoes the unit of the active keyframe's rows and inverse, so it keeps the shift of
  // their switch, not that of a later run
  logic [3:0] keyframe_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keyframe_shift <= 4'd0;
    end else if (load_pose) begin
      keyframe_shift <= row_shift;
    end
  end

  // programs of the units
  issue_t      [3:0][7:0]               issues;
  logic signed [3:0][SOURCES-1:0][18:0] program_sources;

  // units
  logic signed [SOURCES-1:0][18:0] sources;
  logic        [5:0][38:0]         heads;
  logic signed [2:0][2:0][17:0]    rotation;
  logic signed [2:0][17:0]         translation;
  logic signed [2:0][2:0][15:0]    held_rotation;
  logic signed [2:0][15:0]         held_translation;
  logic signed [7:0][39:0]         sums;
  logic signed [7:0][39:0]         accumulators;
  logic        [7:0]               result_valid;
  logic signed [7:0][17:0]         results;

  trk_mac_array #(
    .PROGRAMS (4)
  ) u_units (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .issues             (issues),
    .sources            (sources),
    .ring_heads         (heads),
    .translation        (translation),
    .camera_translation (held_translation),
    .sums               (sums),
    .accumulators       (accumulators),
    .result_valid       (result_valid),
    .results            (results)
  );

  // camera selected by the running program
  logic [1:0]                   jacobian_camera;
  logic [1:0]                   precompute_camera;
  logic [1:0]                   rotation_camera;
  logic [1:0]                   beat_camera;
  logic                         precompute_busy;
  logic                         tracking;
  logic [1:0]                   extrinsics_camera;
  logic [1:0]                   intrinsics_camera;
  logic [95:0]                  intrinsics;
  logic signed [2:0][2:0][15:0] extrinsic_rotation;
  logic signed [2:0][15:0]      extrinsic_translation;

  assign extrinsics_camera = precompute_busy ? precompute_camera
                           : tracking ? rotation_camera : jacobian_camera;
  assign intrinsics_camera = tracking ? beat_camera : jacobian_camera;
  assign intrinsics = camera_intrinsics[intrinsics_camera];
  assign extrinsic_rotation = camera_rotation[extrinsics_camera];
  assign extrinsic_translation = camera_translation[extrinsics_camera];

  // operand sources, each driven by one program, and the common row of each slot
  row_source_t [1:0]         update_rows;
  row_source_t [1:0]         warp_rows;
  logic signed [1:0][18:0]   row_buses;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      row_buses[s] = '0;
      for (int i = 0; i < 3; i++) begin
        for (int k = 0; k < 3; k++) begin
          if (update_rows[s] == row_source_t'(ROW_R00 + 3 * i + k)
              || warp_rows[s] == row_source_t'(ROW_R00 + 3 * i + k)) begin
            row_buses[s] |= 19'($signed(rotation[i][k]));
          end
          if (warp_rows[s] == row_source_t'(ROW_C00 + 3 * i + k)) begin
            row_buses[s] |= 19'($signed(held_rotation[i][k]));
          end
        end
      end
    end
  end

  always_comb begin
    sources = program_sources[JACOBIAN] | program_sources[PRECOMPUTE] | program_sources[UPDATE]
              | program_sources[WARP];
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 3; k++) begin
        sources[SRC_RC00 + 3 * i + k] = 19'($signed(extrinsic_rotation[i][k]));
      end
      sources[SRC_TC0 + i] = 19'($signed(extrinsic_translation[i]));
    end
    sources[SRC_ROW0] = row_buses[0];
    sources[SRC_ROW1] = row_buses[1];
  end

  // configuration products
  trk_config_precompute u_precompute (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (precompute_start),
    .done         (precompute_done),
    .busy         (precompute_busy),
    .camera       (precompute_camera),
    .warp_camera  (rotation_camera),
    .result_valid (result_valid),
    .results      (results),
    .issues       (issues[PRECOMPUTE]),
    .sources      (program_sources[PRECOMPUTE])
  );

  // keyframe switch, the Hessian cleared first
  logic       switching;
  logic [2:0] clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switching <= 1'b0;
      clearing <= '0;
    end else begin
      if (switch_begin) begin
        switching <= 1'b1;
        clearing <= 3'd6;
      end else if (clearing != '0) begin
        clearing <= clearing - 3'd1;
      end
      if (solve_start) begin
        switching <= 1'b0;
      end
    end
  end

  logic [5:0] jacobian_rotate;
  logic [5:0] jacobian_take_sum;

  trk_jacobian u_jacobian (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .switch_begin  (switch_begin),
    .enable        (switching),
    .record_valid  (record_valid),
    .record        (record),
    .record_camera (record_camera),
    .record_ready  (record_ready),
    .row_valid     (row_valid),
    .row           (row),
    .row_camera    (row_camera),
    .idle          (rows_idle),
    .camera        (jacobian_camera),
    .intrinsics    (intrinsics),
    .jac_shift     (row_shift),
    .result_valid  (result_valid),
    .results       (results),
    .accumulators  (accumulators),
    .issues        (issues[JACOBIAN]),
    .sources       (program_sources[JACOBIAN]),
    .ring_rotate   (jacobian_rotate),
    .ring_take_sum (jacobian_take_sum)
  );

  // inverse of the Hessian, in the rings
  logic [5:0]  inverter_rotate;
  logic [5:0]  inverter_take;
  logic [38:0] inverter_value;

  trk_inverter u_inverter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (solve_start),
    .damping      (damping),
    .pivot_floor  (pivot_floor),
    .heads        (heads),
    .rotate       (inverter_rotate),
    .take_solver  (inverter_take),
    .solver_value (inverter_value),
    .done         (solve_done),
    .degenerate   (degenerate)
  );

  logic [5:0] update_rotate;

  trk_matrix_store u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .rotate       (jacobian_rotate | inverter_rotate | update_rotate | {6{clearing != '0}}),
    .take_sum     (jacobian_take_sum),
    .take_solver  (inverter_take | {6{clearing != '0}}),
    .sums         (sums[5:3]),
    .solver_value (clearing != '0 ? 39'd0 : inverter_value),
    .heads        (heads)
  );

  // tracking
  logic [6:0] time_step;

  trk_update u_update (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .update_start (update_start),
    .warp_start   (warp_start),
    .warps_done   (warps_done),
    .running      (tracking),
    .time_step    (time_step),
    .gradients    (gradients),
    .jac_shift    (keyframe_shift),
    .load_pose    (load_pose),
    .header_pose  (header_pose),
    .pose         (pose),
    .rotation     (rotation),
    .translation  (translation),
    .heads        (heads),
    .accumulators (accumulators),
    .result_valid (result_valid),
    .results      (results),
    .issues       (issues[UPDATE]),
    .row_select   (update_rows),
    .ring_rotate  (update_rotate),
    .sources      (program_sources[UPDATE])
  );

  trk_warp_derive u_warp (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .running            (tracking),
    .time_step          (time_step),
    .intrinsics         (intrinsics),
    .huber              (huber),
    .camera_rotation    (extrinsic_rotation),
    .camera_translation (extrinsic_translation),
    .result_valid       (result_valid),
    .results            (results),
    .issues             (issues[WARP]),
    .row_select         (warp_rows),
    .rotation_camera    (rotation_camera),
    .beat_camera        (beat_camera),
    .held_rotation      (held_rotation),
    .held_translation   (held_translation),
    .sources            (program_sources[WARP]),
    .warp_valid         (warp_valid),
    .warp_camera        (warp_camera),
    .warp_beat          (warp_beat),
    .warp_data          (warp_data),
    .warps_done         (warps_done)
  );

endmodule
