module trk_jacobian
  import trk_arith_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            switch_begin,
  input  logic                            enable,
  input  logic                            record_valid,
  input  logic [77:0]                     record,
  input  logic [1:0]                      record_camera,
  output logic                            record_ready,
  output logic                            row_valid,
  output logic [127:0]                    row,
  output logic [1:0]                      row_camera,
  output logic                            idle,
  output logic [1:0]                      camera,
  output logic [1:0]                      next_camera,
  input  logic [3:0][95:0]                camera_intrinsics,
  input  logic [3:0]                      jac_shift,
  input  logic [7:0]                      result_valid,
  input  logic signed [7:0][17:0]         results,
  input  logic signed [7:0][39:0]         accumulators,
  output issue_t      [7:0]               next_issues,
  output logic        [7:0][SOURCES-1:0]  a_select,
  output logic        [7:0][SOURCES-1:0]  b_select,
  output logic signed [SOURCES-1:0][18:0] sources,
  output logic        [5:0]               ring_rotate,
  output logic        [5:0]               ring_take_sum
);

  // registers written by the units
  typedef enum logic [4:0] {
    DEST_NONE,
    DEST_XN,
    DEST_YN,
    DEST_A,
    DEST_B,
    DEST_XR,
    DEST_YR,
    DEST_XY,
    DEST_XX,
    DEST_YY,
    DEST_JC0,
    DEST_JC1,
    DEST_JC2,
    DEST_JC3,
    DEST_JC4,
    DEST_JC5,
    DEST_JQ0,
    DEST_JQ1,
    DEST_JQ2,
    DEST_JQ3,
    DEST_JQ4,
    DEST_JQ5,
    DEST_P0,
    DEST_P1,
    DEST_P2,
    DEST_COUNT
  } dest_t;

  typedef struct packed {
    logic [5:0] offset;
    logic [2:0] unit;
    source_t    a;
    source_t    b;
    logic       negate;
    logic       quadruple;
    base_t      base;
    external_t  external;
    logic       last;
    shift_t     shift;
    dest_t      dest;
  } product_t;

  function automatic product_t first(int offset, int unit, source_t a, source_t b, logic negate,
                                     logic last, shift_t shift, dest_t dest);
    return '{offset: 6'(offset), unit: 3'(unit), a: a, b: b, negate: negate, quadruple: 1'b0,
             base: BASE_ZERO, external: EXT_NONE, last: last, shift: shift, dest: dest};
  endfunction

  function automatic product_t next(int offset, int unit, source_t a, source_t b, logic negate,
                                    logic quadruple, logic last, shift_t shift, dest_t dest);
    return '{offset: 6'(offset), unit: 3'(unit), a: a, b: b, negate: negate, quadruple: quadruple,
             base: BASE_ACCUMULATOR, external: EXT_NONE, last: last, shift: shift, dest: dest};
  endfunction

  // a square of a normalized coordinate, 2^14 added to it through a bias of 2^32 before the shift
  function automatic product_t squared(int offset, int unit, source_t a, dest_t dest);
    return '{offset: 6'(offset), unit: 3'(unit), a: a, b: a, negate: 1'b0, quadruple: 1'b0,
             base: BASE_EXTERNAL, external: EXT_SQUARE, last: 1'b1, shift: SHIFT_18, dest: dest};
  endfunction

  function automatic product_t hessian(int offset, int unit, external_t ring, source_t a,
                                       source_t b);
    return '{offset: 6'(offset), unit: 3'(unit), a: a, b: b, negate: 1'b0, quadruple: 1'b0,
             base: BASE_EXTERNAL, external: ring, last: 1'b0, shift: SHIFT_11, dest: DEST_NONE};
  endfunction

  // Products of one record by cycle from its first issue. A record enters every nine cycles, so
  // a product issues in slot offset mod 9, and each unit has one product a slot. Every register
  // is read before the next record writes it, nine cycles after its own write.
  localparam int PRODUCTS = 67;

  localparam product_t SCHEDULE [PRODUCTS] = '{
    // unit 6: normalized coordinates, their products with rho and each other, Jc2
    first( 0, 6, SRC_DX,  SRC_IFX, 1'b0, 1'b1, SHIFT_11, DEST_XN),
    first( 1, 6, SRC_DY,  SRC_IFY, 1'b0, 1'b1, SHIFT_11, DEST_YN),
    squared( 4, 6, SRC_XN, DEST_XX),
    first( 5, 6, SRC_XN,  SRC_RHO, 1'b0, 1'b1, SHIFT_16, DEST_XR),
    first( 6, 6, SRC_XN,  SRC_YN,  1'b0, 1'b1, SHIFT_18, DEST_XY),
    first( 7, 6, SRC_YN,  SRC_RHO, 1'b0, 1'b1, SHIFT_16, DEST_YR),
    squared( 8, 6, SRC_YN, DEST_YY),
    first(11, 6, SRC_A,   SRC_XR,  1'b1, 1'b0, SHIFT_16, DEST_NONE),
    next( 12, 6, SRC_B,   SRC_YR,  1'b1, 1'b0, 1'b1, SHIFT_16, DEST_JC2),
    // unit 7: gradient terms a and b, Jc0, Jc1, Jc4 and Jc5
    first( 0, 7, SRC_GX,  SRC_FX,  1'b0, 1'b1, SHIFT_13, DEST_A),
    first( 1, 7, SRC_GY,  SRC_FY,  1'b0, 1'b1, SHIFT_13, DEST_B),
    first( 5, 7, SRC_A,   SRC_YN,  1'b1, 1'b0, SHIFT_20, DEST_NONE),
    next(  6, 7, SRC_B,   SRC_XN,  1'b0, 1'b0, 1'b1, SHIFT_20, DEST_JC5),
    first( 7, 7, SRC_B,   SRC_RHO, 1'b0, 1'b1, SHIFT_16, DEST_JC1),
    first( 8, 7, SRC_A,   SRC_RHO, 1'b0, 1'b1, SHIFT_16, DEST_JC0),
    first(11, 7, SRC_A,   SRC_XX,  1'b0, 1'b0, SHIFT_18, DEST_NONE),
    next( 12, 7, SRC_B,   SRC_XY,  1'b0, 1'b0, 1'b1, SHIFT_18, DEST_JC4),
    // unit 5: Jc3
    first(11, 5, SRC_A,   SRC_XY,  1'b1, 1'b0, SHIFT_18, DEST_NONE),
    next( 12, 5, SRC_B,   SRC_YY,  1'b1, 1'b0, 1'b1, SHIFT_18, DEST_JC3),
    // units 0 to 2: rig-frame column j, first Jr_j then Jr_(3+j)
    first(14, 0, SRC_JC0, SRC_RC00, 1'b0, 1'b0, SHIFT_14, DEST_NONE),
    next( 15, 0, SRC_JC1, SRC_RC10, 1'b0, 1'b0, 1'b0, SHIFT_14, DEST_NONE),
    next( 16, 0, SRC_JC2, SRC_RC20, 1'b0, 1'b0, 1'b1, SHIFT_14, DEST_JQ0),
    first(17, 0, SRC_JC5, SRC_RC20, 1'b0, 1'b0, SHIFT_14, DEST_NONE),
    next( 18, 0, SRC_JC1, SRC_P10,  1'b0, 1'b1, 1'b0, SHIFT_14, DEST_NONE),
    next( 19, 0, SRC_JC0, SRC_P00,  1'b0, 1'b1, 1'b0, SHIFT_14, DEST_NONE),
    next( 20, 0, SRC_JC2, SRC_P20,  1'b0, 1'b1, 1'b0, SHIFT_14, DEST_NONE),
    next( 21, 0, SRC_JC3, SRC_RC00, 1'b0, 1'b0, 1'b0, SHIFT_14, DEST_NONE),
    next( 22, 0, SRC_JC4, SRC_RC10, 1'b0, 1'b0, 1'b1, SHIFT_14, DEST_JQ3),
    first(14, 1, SRC_JC0, SRC_RC01, 1'b0, 1'b0, SHIFT_14, DEST_NONE),
    next( 15, 1, SRC_JC1, SRC_RC11, 1'b0, 1'b0, 1'b0, SHIFT_14, DEST_NONE),
    next( 16, 1, SRC_JC2, SRC_RC21, 1'b0, 1'b0, 1'b1, SHIFT_14, DEST_JQ1),
    first(17, 1, SRC_JC5, SRC_RC21, 1'b0, 1'b0, SHIFT_14, DEST_NONE),
    next( 18, 1, SRC_JC1, SRC_P11,  1'b0, 1'b1, 1'b0, SHIFT_14, DEST_NONE),
    next( 19, 1, SRC_JC0, SRC_P01,  1'b0, 1'b1, 1'b0, SHIFT_14, DEST_NONE),
    next( 20, 1, SRC_JC2, SRC_P21,  1'b0, 1'b1, 1'b0, SHIFT_14, DEST_NONE),
    next( 21, 1, SRC_JC3, SRC_RC01, 1'b0, 1'b0, 1'b0, SHIFT_14, DEST_NONE),
    next( 22, 1, SRC_JC4, SRC_RC11, 1'b0, 1'b0, 1'b1, SHIFT_14, DEST_JQ4),
    first(14, 2, SRC_JC0, SRC_RC02, 1'b0, 1'b0, SHIFT_14, DEST_NONE),
    next( 15, 2, SRC_JC1, SRC_RC12, 1'b0, 1'b0, 1'b0, SHIFT_14, DEST_NONE),
    next( 16, 2, SRC_JC2, SRC_RC22, 1'b0, 1'b0, 1'b1, SHIFT_14, DEST_JQ2),
    first(17, 2, SRC_JC5, SRC_RC22, 1'b0, 1'b0, SHIFT_14, DEST_NONE),
    next( 18, 2, SRC_JC1, SRC_P12,  1'b0, 1'b1, 1'b0, SHIFT_14, DEST_NONE),
    next( 19, 2, SRC_JC0, SRC_P02,  1'b0, 1'b1, 1'b0, SHIFT_14, DEST_NONE),
    next( 20, 2, SRC_JC2, SRC_P22,  1'b0, 1'b1, 1'b0, SHIFT_14, DEST_NONE),
    next( 21, 2, SRC_JC3, SRC_RC02, 1'b0, 1'b0, 1'b0, SHIFT_14, DEST_NONE),
    next( 22, 2, SRC_JC4, SRC_RC12, 1'b0, 1'b0, 1'b1, SHIFT_14, DEST_JQ5),
    // units 3 to 5: Hessian rows, each product added to the head of its ring
    hessian(20, 3, EXT_RING_LOW,  SRC_JQ0, SRC_JQ0),
    hessian(21, 3, EXT_RING_LOW,  SRC_JQ0, SRC_JQ1),
    hessian(22, 3, EXT_RING_LOW,  SRC_JQ0, SRC_JQ2),
    hessian(26, 3, EXT_RING_LOW,  SRC_JQ0, SRC_JQ3),
    hessian(27, 3, EXT_RING_LOW,  SRC_JQ0, SRC_JQ4),
    hessian(28, 3, EXT_RING_LOW,  SRC_JQ0, SRC_JQ5),
    hessian(32, 3, EXT_RING_HIGH, SRC_JQ5, SRC_JQ5),
    hessian(21, 4, EXT_RING_LOW,  SRC_JQ1, SRC_JQ1),
    hessian(22, 4, EXT_RING_LOW,  SRC_JQ1, SRC_JQ2),
    hessian(26, 4, EXT_RING_LOW,  SRC_JQ1, SRC_JQ3),
    hessian(27, 4, EXT_RING_LOW,  SRC_JQ1, SRC_JQ4),
    hessian(28, 4, EXT_RING_LOW,  SRC_JQ1, SRC_JQ5),
    hessian(32, 4, EXT_RING_HIGH, SRC_JQ4, SRC_JQ4),
    hessian(33, 4, EXT_RING_HIGH, SRC_JQ4, SRC_JQ5),
    hessian(22, 5, EXT_RING_LOW,  SRC_JQ2, SRC_JQ2),
    hessian(26, 5, EXT_RING_LOW,  SRC_JQ2, SRC_JQ3),
    hessian(27, 5, EXT_RING_LOW,  SRC_JQ2, SRC_JQ4),
    hessian(28, 5, EXT_RING_LOW,  SRC_JQ2, SRC_JQ5),
    hessian(32, 5, EXT_RING_HIGH, SRC_JQ3, SRC_JQ3),
    hessian(33, 5, EXT_RING_HIGH, SRC_JQ3, SRC_JQ4),
    hessian(34, 5, EXT_RING_HIGH, SRC_JQ3, SRC_JQ5)
  };

  // ring r passes its first r positions, then takes the sums of positions r to 5 two cycles after
  // their products issue
  localparam logic [5:0] PASS [6][6] = '{
    '{6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{6'd22, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{6'd22, 6'd23, 6'd0, 6'd0, 6'd0, 6'd0},
    '{6'd31, 6'd32, 6'd33, 6'd0, 6'd0, 6'd0},
    '{6'd30, 6'd31, 6'd32, 6'd33, 6'd0, 6'd0},
    '{6'd29, 6'd30, 6'd31, 6'd32, 6'd33, 6'd0}
  };

  localparam int RING_OF_UNIT [8][2] = '{
    '{0, 0}, '{0, 0}, '{0, 0}, '{0, 5}, '{1, 4}, '{2, 3}, '{0, 0}, '{0, 0}
  };

  // rows leave at offset 26, when all of Jq is held
  localparam int ROW_TIME = 26;

  // P of the camera of the records, column j on unit j
  localparam int P_PRODUCTS = 6;

  typedef struct packed {
    source_t a;
    int      row;
    logic    negate;
  } p_term_t;

  localparam p_term_t P_TERMS [P_PRODUCTS] = '{
    '{a: SRC_TC2, row: 1, negate: 1'b1},
    '{a: SRC_TC1, row: 2, negate: 1'b0},
    '{a: SRC_TC2, row: 0, negate: 1'b0},
    '{a: SRC_TC0, row: 2, negate: 1'b1},
    '{a: SRC_TC1, row: 0, negate: 1'b1},
    '{a: SRC_TC0, row: 1, negate: 1'b0}
  };

  // slot counter, records in flight and the camera whose P is held
  logic [3:0] slot;
  logic [3:0] next_slot;
  logic [4:0] in_flight;
  logic [4:0] next_in_flight;
  logic       accept;
  logic       camera_ready;
  logic       next_camera_ready;
  logic       p_running;
  logic       next_p_running;
  logic [3:0] p_step;
  logic [3:0] next_p_step;

  assign accept = enable && record_valid && slot == 4'd8 && camera_ready && !p_running
                  && record_camera == camera;
  assign record_ready = accept;

  always_comb begin
    next_slot = slot == 4'd8 ? 4'd0 : slot + 4'd1;
    next_in_flight = in_flight;
    if (slot == 4'd8) begin
      next_in_flight = {in_flight[3:0], accept};
    end
    if (!rst_n) begin
      next_slot = '0;
    end
    if (!rst_n || switch_begin) begin
      next_in_flight = '0;
    end
  end

  always_comb begin
    next_camera_ready = camera_ready;
    next_camera = camera;
    next_p_running = p_running;
    next_p_step = p_step;
    if (!rst_n || switch_begin) begin
      next_camera_ready = 1'b0;
      next_camera = '0;
      next_p_running = 1'b0;
      next_p_step = '0;
    end else if (p_running) begin
      next_p_step = p_step + 4'd1;
      if (p_step == 4'd9) begin
        next_p_running = 1'b0;
        next_camera_ready = 1'b1;
      end
    end else if (enable && record_valid && in_flight == '0
                 && (!camera_ready || record_camera != camera)) begin
      // P of another camera waits until every record of the last one has left
      next_camera = record_camera;
      next_camera_ready = 1'b0;
      next_p_running = 1'b1;
      next_p_step = '0;
    end
  end

  always_ff @(posedge clk) begin
    slot <= next_slot;
    in_flight <= next_in_flight;
    camera_ready <= next_camera_ready;
    camera <= next_camera;
    p_running <= next_p_running;
    p_step <= next_p_step;
  end

  // Intrinsics of the camera, registered from the next camera so that the operands derived from
  // them start at a register. They follow a write of the configuration a cycle late.
  logic [95:0] intrinsics;

  always_ff @(posedge clk) begin
    intrinsics <= camera_intrinsics[next_camera];
  end

  assign idle = in_flight == '0 && !p_running;

  function automatic logic record_at(logic [4:0] flight, int offset);
    return flight[offset / 9];
  endfunction

  // products issued in the next slot, with their operand selects registered
  logic [3:0] result_slot;

  assign result_slot = slot >= 4'd3 ? slot - 4'd3 : slot + 4'd6;

  always_comb begin
    next_issues = '{default: ISSUE_IDLE};
    for (int p = 0; p < PRODUCTS; p++) begin
      if (next_slot == 4'(SCHEDULE[p].offset % 9)
          && record_at(next_in_flight, SCHEDULE[p].offset)) begin
        next_issues[SCHEDULE[p].unit] = '{
          valid: 1'b1, a: SCHEDULE[p].a, b: SCHEDULE[p].b, base: SCHEDULE[p].base,
          external: SCHEDULE[p].external, negate: SCHEDULE[p].negate,
          quadruple: SCHEDULE[p].quadruple, shift: SCHEDULE[p].shift
        };
      end
    end

    // P of a new camera, while no record is in flight
    if (next_p_running) begin
      for (int j = 0; j < 3; j++) begin
        for (int k = 0; k < P_PRODUCTS; k++) begin
          if (next_p_step == 4'(k)) begin
            next_issues[j] = issue_product(P_TERMS[k].a,
                                           source_t'(SRC_RC00 + 3 * P_TERMS[k].row + j),
                                           k % 2 == 0 ? BASE_ZERO : BASE_ACCUMULATOR,
                                           P_TERMS[k].negate, SHIFT_14);
          end
        end
      end
    end
  end

  function automatic logic [1:0][7:0][SOURCES-1:0] used_sources();
    logic [1:0][7:0][SOURCES-1:0] used;
    used = '0;
    for (int p = 0; p < PRODUCTS; p++) begin
      used[0][SCHEDULE[p].unit][SCHEDULE[p].a] = 1'b1;
      used[1][SCHEDULE[p].unit][SCHEDULE[p].b] = 1'b1;
    end
    for (int j = 0; j < 3; j++) begin
      for (int k = 0; k < P_PRODUCTS; k++) begin
        used[0][j][P_TERMS[k].a] = 1'b1;
        used[1][j][SRC_RC00 + 3 * P_TERMS[k].row + j] = 1'b1;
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

  // register writes at the result stage
  logic [DEST_COUNT-1:0] write;
  logic [2:0]            p_write;

  always_comb begin
    write = '0;
    for (int p = 0; p < PRODUCTS; p++) begin
      if (SCHEDULE[p].last && result_slot == 4'(SCHEDULE[p].offset % 9)
          && result_valid[SCHEDULE[p].unit]) begin
        write[SCHEDULE[p].dest] = 1'b1;
      end
    end
    for (int i = 0; i < 3; i++) begin
      p_write[i] = p_running && p_step == 4'(2 * i + 4);
    end
  end

  // record and the fields that travel with it to the row
  logic        record_clk;
  logic [77:0] held;
  logic [1:0]  held_camera;
  logic [41:0] travel [2];

  trk_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    held <= record;
    held_camera <= record_camera;
  end

  trk_gated_register #(
    .WIDTH (42)
  ) u_travel_first (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (slot == 4'd8 && in_flight[0]),
    .d       ({held_camera, held[39:0]}),
    .q       (travel[0])
  );

  trk_gated_register #(
    .WIDTH (42)
  ) u_travel_second (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (slot == 4'd8 && in_flight[1]),
    .d       (travel[0]),
    .q       (travel[1])
  );

  // operands taken from the record and the camera
  logic        level;
  logic [8:0]  u0;
  logic [8:0]  v0;
  logic [15:0] fx;
  logic [15:0] fy;
  logic [15:0] cx;
  logic [15:0] cy;
  logic [15:0] ifx;
  logic [15:0] ify;

  assign level = held[0];
  assign u0 = {1'b0, held[8:1]} << level;
  assign v0 = {2'b0, held[15:9]} << level;
  assign fx = intrinsics[15:0];
  assign fy = intrinsics[31:16];
  assign cx = intrinsics[47:32];
  assign cy = intrinsics[63:48];
  assign ifx = intrinsics[79:64];
  assign ify = intrinsics[95:80];

  // results
  logic signed [18:0] value [DEST_COUNT];
  logic signed [17:0] p_values [3][3];
  logic signed [13:0] quantized [3];

  // Jq = sat14(sat18(sum >> 14) >> JAC_SHIFT), taken from the sum beside the 18-bit saturation.
  // The shift is decoded one-hot into a register of each quantizer, and the sum fits 14 bits
  // when its bits from 27 + JAC_SHIFT up all equal its sign.
  for (genvar j = 0; j < 3; j++) begin : g_quantize
    logic [15:0]        shift_select;
    logic [38:0]        same_sign;
    logic [15:0]        fits_at;
    logic               fits;
    logic [13:0]        field;
    logic signed [17:0] limit;
    logic signed [17:0] limit_shifted;
    logic               over;

    always_ff @(posedge clk) begin
      shift_select <= 16'd1 << jac_shift;
    end

    assign same_sign = accumulators[j][38:0] ~^ {39{accumulators[j][39]}};

    for (genvar shift = 0; shift < 16; shift++) begin : g_fits
      if (27 + shift <= 38) begin : g_bits
        assign fits_at[shift] = &same_sign[38:27+shift];
      end else begin : g_sign
        assign fits_at[shift] = 1'b1;
      end
    end

    always_comb begin
      field = '0;
      limit_shifted = '0;
      for (int shift = 0; shift < 16; shift++) begin
        if (shift_select[shift]) begin
          field |= 14'($signed(accumulators[j]) >>> (14 + shift));
          limit_shifted |= limit >>> shift;
        end
      end
    end

    assign fits = |(shift_select & fits_at);
    assign over = accumulators[j][39:31] != {9{accumulators[j][39]}};
    assign limit = accumulators[j][39] ? -18'sd131072 : 18'sd131071;

    always_comb begin
      if (over) begin
        quantized[j] = limit_shifted > 18'sd8191 ? 14'sd8191
                     : limit_shifted < -18'sd8192 ? -14'sd8192 : limit_shifted[13:0];
      end else begin
        quantized[j] = fits ? field : accumulators[j][39] ? -14'sd8192 : 14'sd8191;
      end
    end
  end

  for (genvar d = 1; d < DEST_COUNT; d++) begin : g_value
    localparam int UNIT = d == DEST_XN || d == DEST_YN || d == DEST_XX || d == DEST_XR
                          || d == DEST_XY || d == DEST_YR || d == DEST_YY || d == DEST_JC2 ? 6
                        : d == DEST_JC3 ? 5
                        : d == DEST_JQ0 || d == DEST_JQ3 || d == DEST_P0 ? 0
                        : d == DEST_JQ1 || d == DEST_JQ4 || d == DEST_P1 ? 1
                        : d == DEST_JQ2 || d == DEST_JQ5 || d == DEST_P2 ? 2 : 7;

    if (d == DEST_P0 || d == DEST_P1 || d == DEST_P2) begin : g_p
      // rows of P column j, written in turn
      for (genvar i = 0; i < 3; i++) begin : g_row
        trk_gated_register #(
          .WIDTH (18)
        ) u_register (
          .clk     (clk),
          .scan_en (scan_en),
          .enable  (p_write[i]),
          .d       (results[UNIT]),
          .q       (p_values[i][UNIT])
        );
      end

      assign value[d] = '0;
    end else if (d >= DEST_JQ0 && d <= DEST_JQ5) begin : g_jq
      logic signed [13:0] jq;

      trk_gated_register #(
        .WIDTH (14)
      ) u_register (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (write[d]),
        .d       (quantized[UNIT]),
        .q       (jq)
      );

      assign value[d] = 19'(jq);
    end else if (d == DEST_XX || d == DEST_YY) begin : g_square
      // Squares are kept with 2^14 added, as the rotation terms use them. The unit adds it, and
      // the sum never saturates, since a square of 18 bits is at most 2^34.
      logic [17:0] square;

      trk_gated_register #(
        .WIDTH (18)
      ) u_register (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (write[d]),
        .d       (results[UNIT]),
        .q       (square)
      );

      assign value[d] = {1'b0, square};
    end else begin : g_plain
      logic signed [17:0] plain;

      trk_gated_register #(
        .WIDTH (18)
      ) u_register (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (write[d]),
        .d       (results[UNIT]),
        .q       (plain)
      );

      assign value[d] = 19'(plain);
    end
  end

  // operand sources
  always_comb begin
    sources = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        sources[SRC_P00 + 3 * i + j] = 19'(p_values[i][j]);
      end
    end
    sources[SRC_DX] = 19'($signed({1'b0, u0, 6'd0})) - 19'($signed({1'b0, cx}));
    sources[SRC_DY] = 19'($signed({1'b0, v0, 6'd0})) - 19'($signed({1'b0, cy}));
    sources[SRC_IFX] = 19'(ifx);
    sources[SRC_IFY] = 19'(ify);
    sources[SRC_GX] = 19'($signed(held[58:40]) >>> 1);
    sources[SRC_GY] = 19'($signed(held[77:59]) >>> 1);
    sources[SRC_FX] = 19'(fx >> level);
    sources[SRC_FY] = 19'(fy >> level);
    sources[SRC_RHO] = 19'(held[31:16]);
    sources[SRC_XN] = value[DEST_XN];
    sources[SRC_YN] = value[DEST_YN];
    sources[SRC_A] = value[DEST_A];
    sources[SRC_B] = value[DEST_B];
    sources[SRC_XR] = value[DEST_XR];
    sources[SRC_YR] = value[DEST_YR];
    sources[SRC_XY] = value[DEST_XY];
    sources[SRC_XX] = value[DEST_XX];
    sources[SRC_YY] = value[DEST_YY];
    for (int k = 0; k < 6; k++) begin
      sources[SRC_JC0 + k] = value[DEST_JC0 + k];
      sources[SRC_JQ0 + k] = value[DEST_JQ0 + k];
    end
  end

  // ring moves of the records in flight, registered from the next slot
  logic [5:0] next_rotate;
  logic [5:0] next_take_sum;

  always_comb begin
    next_rotate = '0;
    next_take_sum = '0;
    for (int p = 0; p < PRODUCTS; p++) begin
      if ((SCHEDULE[p].external == EXT_RING_LOW || SCHEDULE[p].external == EXT_RING_HIGH)
          && next_slot == 4'((SCHEDULE[p].offset + 2) % 9)
          && record_at(next_in_flight, SCHEDULE[p].offset + 2)) begin
        for (int r = 0; r < 6; r++) begin
          if (r == RING_OF_UNIT[SCHEDULE[p].unit][SCHEDULE[p].external == EXT_RING_HIGH]) begin
            next_rotate[r] = 1'b1;
            next_take_sum[r] = 1'b1;
          end
        end
      end
    end
    for (int r = 1; r < 6; r++) begin
      for (int position = 0; position < r; position++) begin
        if (next_slot == 4'(PASS[r][position] % 9)
            && record_at(next_in_flight, PASS[r][position])) begin
          next_rotate[r] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_rotate <= next_rotate;
    ring_take_sum <= next_take_sum;
  end

  // row of the record in the third stage
  logic signed [5:0][13:0] jq_row;

  for (genvar k = 0; k < 6; k++) begin : g_row
    assign jq_row[k] = value[DEST_JQ0 + k][13:0];
  end

  assign row_valid = slot == 4'(ROW_TIME % 9) && record_at(in_flight, ROW_TIME);
  assign row = {4'd0, travel[1][39:32], travel[1][31:16], travel[1][15:9], travel[1][8:1],
                travel[1][0], jq_row};
  assign row_camera = travel[1][41:40];

endmodule
