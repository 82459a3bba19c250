module trk_warp #(
  parameter bit HOLD = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         valid_in,
  input  logic [127:0] row,
  input  logic [161:0] rotation,
  input  logic [53:0]  translation,
  input  logic [95:0]  intrinsics,
  output logic         valid_out,
  output logic         level_out,
  output logic [40:0]  point_x,
  output logic [40:0]  point_y,
  output logic [40:0]  point_z,
  output logic [91:0]  payload_out
);

  localparam int STAGES = 5;

  function automatic logic [17:0] saturate_18(logic [21:0] value);
    if (!value[21] && value[20:17] != 4'b0000) begin
      return 18'h1ffff;
    end else if (value[21] && value[20:17] != 4'b1111) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // warp fields
  logic [2:0][2:0][17:0] rotation_element;
  logic [2:0][17:0]      translation_element;
  logic [15:0]           center_x;
  logic [15:0]           center_y;
  logic [15:0]           inverse_focal_x;
  logic [15:0]           inverse_focal_y;

  assign rotation_element    = rotation;
  assign translation_element = translation;
  assign center_x        = intrinsics[47:32];
  assign center_y        = intrinsics[63:48];
  assign inverse_focal_x = intrinsics[79:64];
  assign inverse_focal_y = intrinsics[95:80];

  // stage clock
  logic stage_clk;

  if (HOLD) begin : hold
    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );
  end else begin : free
    assign stage_clk = clk;
  end

  // valid, level and payload along the stages
  logic [STAGES:1]       valid;
  logic [STAGES:1]       level;
  logic [91:0]           payload [1:STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-1:1], valid_in};
    end
  end

  always_ff @(posedge stage_clk) begin
    level <= {level[STAGES-1:1], row[84]};
    payload[1] <= {row[123:116], row[83:0]};
    for (int stage = 2; stage <= STAGES; stage++) begin
      payload[stage] <= payload[stage-1];
    end
  end

  // stage 1: pixel position relative to the principal point
  logic [8:0]  column;
  logic [7:0]  line;
  logic [16:0] relative_x;
  logic [16:0] relative_y;
  logic [15:0] inverse_depth;

  assign column = row[84] ? {row[92:85], 1'b0} : {1'b0, row[92:85]};
  assign line   = row[84] ? {row[99:93], 1'b0} : {1'b0, row[99:93]};

  always_ff @(posedge stage_clk) begin
    relative_x      <= {2'b00, column, 6'b000000} - {1'b0, center_x};
    relative_y      <= {3'b000, line, 6'b000000} - {1'b0, center_y};
    inverse_depth <= row[115:100];
  end

  // stage 2: normalization and depth products
  logic [33:0]      normal_x_sum;
  logic [33:0]      normal_x_carry;
  logic [33:0]      normal_x_offset;
  logic [33:0]      normal_y_sum;
  logic [33:0]      normal_y_carry;
  logic [33:0]      normal_y_offset;
  logic [2:0][34:0] depth_sum;
  logic [2:0][34:0] depth_carry;
  logic [2:0][34:0] depth_offset;

  trk_booth_multiplier #(
    .A_WIDTH   (16),
    .A_SIGNED  (1'b0),
    .B_WIDTH   (17),
    .B_SIGNED  (1'b1),
    .OUT_WIDTH (34)
  ) u_normal_x (
    .clk    (stage_clk),
    .a      (inverse_focal_x),
    .b      (relative_x),
    .negate (1'b0),
    .addend ('0),
    .sum    (normal_x_sum),
    .carry  (normal_x_carry),
    .offset (normal_x_offset)
  );

  trk_booth_multiplier #(
    .A_WIDTH   (16),
    .A_SIGNED  (1'b0),
    .B_WIDTH   (17),
    .B_SIGNED  (1'b1),
    .OUT_WIDTH (34)
  ) u_normal_y (
    .clk    (stage_clk),
    .a      (inverse_focal_y),
    .b      (relative_y),
    .negate (1'b0),
    .addend ('0),
    .sum    (normal_y_sum),
    .carry  (normal_y_carry),
    .offset (normal_y_offset)
  );

  // rho * tw in units of 2^6, with the rotation's third column added in
  for (genvar axis = 0; axis < 3; axis++) begin : depth
    logic [0:0][17:0] column_term;

    assign column_term[0] = rotation_element[axis][2];

    trk_booth_multiplier #(
      .A_WIDTH      (18),
      .A_SIGNED     (1'b1),
      .B_WIDTH      (16),
      .B_SIGNED     (1'b0),
      .OUT_WIDTH    (35),
      .ADDENDS      (1),
      .ADDEND_WIDTH (18),
      .ADDEND_SHIFT (10)
    ) u_product (
      .clk    (stage_clk),
      .a      (translation_element[axis]),
      .b      (inverse_depth),
      .negate (1'b0),
      .addend (column_term),
      .sum    (depth_sum[axis]),
      .carry  (depth_carry[axis]),
      .offset (depth_offset[axis])
    );
  end

  // stage 3: xn, yn and the constant part of each coordinate
  logic [17:0]      normal_x;
  logic [17:0]      normal_y;
  logic [2:0][34:0] constant_part;
  logic [33:0]      normal_x_full;
  logic [33:0]      normal_y_full;

  assign normal_x_full = normal_x_sum + normal_x_carry - normal_x_offset;
  assign normal_y_full = normal_y_sum + normal_y_carry - normal_y_offset;

  always_ff @(posedge stage_clk) begin
    normal_x <= saturate_18(normal_x_full[32:11]);
    normal_y <= saturate_18(normal_y_full[32:11]);
    for (int axis = 0; axis < 3; axis++) begin
      constant_part[axis] <= depth_sum[axis] + depth_carry[axis] - depth_offset[axis];
    end
  end

  // stage 4: rotation products
  logic [2:0][40:0] first_sum;
  logic [2:0][40:0] first_carry;
  logic [2:0][35:0] second_sum;
  logic [2:0][35:0] second_carry;
  logic [2:0][40:0] first_offsets;
  logic [2:0][35:0] second_offsets;

  for (genvar axis = 0; axis < 3; axis++) begin : rotate
    logic [0:0][34:0] constant_term;

    assign constant_term[0] = constant_part[axis];

    trk_booth_multiplier #(
      .A_WIDTH      (18),
      .A_SIGNED     (1'b1),
      .B_WIDTH      (18),
      .B_SIGNED     (1'b1),
      .OUT_WIDTH    (41),
      .ADDENDS      (1),
      .ADDEND_WIDTH (35),
      .ADDEND_SHIFT (6)
    ) u_first (
      .clk    (stage_clk),
      .a      (rotation_element[axis][0]),
      .b      (normal_x),
      .negate (1'b0),
      .addend (constant_term),
      .sum    (first_sum[axis]),
      .carry  (first_carry[axis]),
      .offset (first_offsets[axis])
    );

    trk_booth_multiplier #(
      .A_WIDTH   (18),
      .A_SIGNED  (1'b1),
      .B_WIDTH   (18),
      .B_SIGNED  (1'b1),
      .OUT_WIDTH (36)
    ) u_second (
      .clk    (stage_clk),
      .a      (rotation_element[axis][1]),
      .b      (normal_y),
      .negate (1'b0),
      .addend ('0),
      .sum    (second_sum[axis]),
      .carry  (second_carry[axis]),
      .offset (second_offsets[axis])
    );
  end

  // stage 5: X, Y and Z
  logic [2:0][40:0] point;

  always_ff @(posedge stage_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      point[axis] <= first_sum[axis] + first_carry[axis] + 41'(second_sum[axis]) + 41'(second_carry[axis])
                   - first_offsets[axis] - 41'(second_offsets[axis]);
    end
  end

  assign valid_out   = valid[STAGES];
  assign level_out   = level[STAGES];
  assign point_x     = point[0];
  assign point_y     = point[1];
  assign point_z     = point[2];
  assign payload_out = payload[STAGES];

endmodule
