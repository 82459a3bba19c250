module trk_update
  import trk_arith_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            update_start,
  input  logic                            warp_start,
  input  logic                            warps_done,
  output logic                            running,
  output logic [6:0]                      time_step,
  input  logic [3:0][5:0][41:0]           gradients,
  input  logic [3:0]                      jac_shift,
  input  logic                            load_pose,
  input  logic [191:0]                    header_pose,
  output logic [191:0]                    pose,
  output logic signed [2:0][2:0][17:0]    rotation,
  output logic signed [2:0][17:0]         translation,
  input  logic [5:0][38:0]                heads,
  input  logic signed [7:0][39:0]         accumulators,
  input  logic [7:0]                      result_valid,
  input  logic signed [7:0][17:0]         results,
  output issue_t      [7:0]               issues,
  output row_source_t [1:0]               row_select,
  output logic        [5:0]               ring_rotate,
  output logic signed [7:0][39:0]         addends,
  output logic signed [SOURCES-1:0][18:0] sources
);

  // steps, counted from the cycle after update_start
  localparam int STRETCH_TAKEN = 5;
  localparam int SECOND_PASS_TIME = 6;
  localparam int PRODUCT_TIME = 8;
  localparam int DELTA_TIME = 16;
  localparam int WARP_TIME = 31;

  // delta in the order that the step products need it: w1, w2, w0, v2, v1, v0
  localparam int DELTA_ORDER [6] = '{4, 5, 3, 2, 1, 0};

  // E = (I - R^T R) / 2 on units 0 to 5, element (a, b) on unit m, while the gradients are summed
  localparam int STRETCH_A [6] = '{0, 1, 2, 0, 0, 1};
  localparam int STRETCH_B [6] = '{0, 1, 2, 1, 2, 2};

  // Each element of 2N = 2E - 2W + W^2 and of 2u = 2v - w x v is a pair of products on one unit
  // in consecutive cycles, the first added to the unit's addend (E or v with its rounding
  // constant). Each unit starts only after the delta aligner has read its S_k. Pairs 0 to 8 give
  // N row by row, 9 to 11 give u. The two factors of each product are ordered so that a unit
  // takes as few sources as it can on either side.
  typedef struct packed {
    logic [6:0] start;
    logic [2:0] unit;
    source_t    first_a;
    source_t    first_b;
    logic       first_negate;
    logic       first_quadruple;
    source_t    second_a;
    source_t    second_b;
    logic       second_negate;
    logic       second_quadruple;
    logic [3:0] addend;
  } pair_t;

  localparam int PAIRS = 12;

  // register of each pair's result, the first pair of unit m in register m and pairs 8 to 11 in
  // registers 8 to 11
  localparam int PAIR_REGISTER [PAIRS] = '{4, 5, 3, 6, 7, 2, 1, 0, 8, 9, 10, 11};

  // addends 0 to 5 are E00, E11, E22, E01, E02 and E12, 6 to 8 are v0 to v2
  localparam pair_t PAIR_SCHEDULE [PAIRS] = '{
    '{7'd17, 3'd4, SRC_W1, SRC_W1,   1'b1, 1'b0, SRC_W2, SRC_W2,   1'b1, 1'b0, 4'd0},
    '{7'd18, 3'd5, SRC_W2, SRC_HALF, 1'b0, 1'b1, SRC_W1, SRC_W0,   1'b0, 1'b0, 4'd3},
    '{7'd18, 3'd3, SRC_HALF, SRC_W1, 1'b1, 1'b1, SRC_W0, SRC_W2,   1'b0, 1'b0, 4'd4},
    '{7'd18, 3'd6, SRC_HALF, SRC_W2, 1'b1, 1'b1, SRC_W0, SRC_W1,   1'b0, 1'b0, 4'd3},
    '{7'd18, 3'd7, SRC_W2, SRC_W2,   1'b1, 1'b0, SRC_W0, SRC_W0,   1'b1, 1'b0, 4'd1},
    '{7'd18, 3'd2, SRC_W1, SRC_W2,   1'b0, 1'b0, SRC_W0, SRC_HALF, 1'b0, 1'b1, 4'd5},
    '{7'd18, 3'd1, SRC_W1, SRC_HALF, 1'b0, 1'b1, SRC_W0, SRC_W2,   1'b0, 1'b0, 4'd4},
    '{7'd19, 3'd0, SRC_W0, SRC_HALF, 1'b1, 1'b1, SRC_W1, SRC_W2,   1'b0, 1'b0, 4'd5},
    '{7'd19, 3'd4, SRC_W0, SRC_W0,   1'b1, 1'b0, SRC_W1, SRC_W1,   1'b1, 1'b0, 4'd2},
    '{7'd20, 3'd5, SRC_W1, SRC_V2,   1'b1, 1'b0, SRC_W2, SRC_V1,   1'b0, 1'b0, 4'd6},
    '{7'd21, 3'd3, SRC_W0, SRC_V2,   1'b0, 1'b0, SRC_V0, SRC_W2,   1'b1, 1'b0, 4'd7},
    '{7'd21, 3'd6, SRC_W0, SRC_V1,   1'b1, 1'b0, SRC_V0, SRC_W1,   1'b0, 1'b0, 4'd8}
  };

  // composition rows
  localparam int COMPOSE_TASKS = 3;
  localparam int COMPOSE_START [COMPOSE_TASKS] = '{25, 25, 28};
  localparam int COMPOSE_SLOT [COMPOSE_TASKS] = '{0, 1, 0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      time_step <= '0;
    end else if (update_start) begin
      running <= 1'b1;
      time_step <= '0;
    end else if (warp_start) begin
      running <= 1'b1;
      time_step <= 7'(WARP_TIME);
    end else if (running) begin
      time_step <= time_step + 7'd1;
      if (warps_done) begin
        running <= 1'b0;
      end
    end
  end

  function automatic logic at(logic [6:0] now, int offset);
    return now == 7'(offset);
  endfunction

  // Steps 0 to 30 of the update are also kept one-hot, so that the issues, addends and result
  // registers of E, N, u and the composition decode from one register each.
  localparam int FLAGGED_STEPS = 31;

  logic [FLAGGED_STEPS-1:0] step_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_flags <= '0;
    end else if (update_start) begin
      step_flags <= FLAGGED_STEPS'(1);
    end else begin
      step_flags <= step_flags << 1;
    end
  end

  function automatic issue_t pair_product(source_t a, source_t b, logic first, logic negate,
                                          logic quadruple, shift_t shift);
    return '{valid: 1'b1, a: a, b: b, base: first ? BASE_ADDEND : BASE_ACCUMULATOR,
             external: EXT_NONE, negate: negate, quadruple: quadruple, shift: shift};
  endfunction

  // Row i of R for E at step i, and step k of the row tasks of the composition. Both are kept
  // apart from the step flags, so that the flags do not drive the wide source multiplexers.
  logic [2:0]              stretch_row;
  logic [2:0]              compose_step;
  logic signed [2:0][17:0] rotation_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stretch_row <= '0;
      compose_step <= '0;
    end else if (update_start) begin
      stretch_row <= 3'b001;
      compose_step <= '0;
    end else begin
      stretch_row <= stretch_row << 1;
      for (int k = 0; k < 3; k++) begin
        compose_step[k] <= step_flags[COMPOSE_START[0] - 1 + k]
                           || step_flags[COMPOSE_START[2] - 1 + k];
      end
    end
  end

  always_comb begin
    rotation_row = '0;
    for (int i = 0; i < 3; i++) begin
      if (stretch_row[i]) begin
        rotation_row |= rotation[i];
      end
    end
  end

  // sum of the four gradients, element j in turn, twice
  logic [2:0]         element;
  logic signed [43:0] total;
  logic               total_clk;
  logic signed [43:0] held_total;
  logic               first_pass;
  logic               second_pass;

  assign first_pass = running && time_step < 7'(SECOND_PASS_TIME);
  assign second_pass = running && time_step >= 7'(SECOND_PASS_TIME)
                       && time_step < 7'(SECOND_PASS_TIME + 6);
  assign element = first_pass ? 3'(time_step) : 3'(time_step - 7'(SECOND_PASS_TIME));

  always_comb begin
    total = '0;
    for (int p = 0; p < 4; p++) begin
      total += 44'($signed(gradients[p][element > 3'd5 ? 3'd5 : element]));
    end
  end

  trk_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (first_pass || second_pass),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    held_total <= total;
  end

  // bits beyond 17 of the largest magnitude
  logic [43:0] magnitude;
  logic [4:0]  excess;
  logic [4:0]  scale;
  logic        measuring;
  logic        reducing;

  assign magnitude = held_total[43] ? 44'(-held_total) : 44'(held_total);

  always_comb begin
    excess = '0;
    for (int bit_index = 17; bit_index < 44; bit_index++) begin
      if (magnitude[bit_index]) begin
        excess = 5'(bit_index - 16);
      end
    end
  end

  assign measuring = running && time_step >= 7'd1 && time_step <= 7'd6;
  assign reducing = running && time_step >= 7'(SECOND_PASS_TIME + 1)
                    && time_step <= 7'(SECOND_PASS_TIME + 6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale <= '0;
    end else if (measuring) begin
      if (time_step == 7'd1) begin
        scale <= excess;
      end else if (excess > scale) begin
        scale <= excess;
      end
    end
  end

  logic signed [17:0] reduced;
  logic signed [43:0] shifted_total;

  assign shifted_total = held_total >>> scale;

  trk_gated_register #(
    .WIDTH (18)
  ) u_reduced (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (reducing),
    .d       (shifted_total[17:0]),
    .q       (reduced)
  );

  // delta from S_k in the accumulator of unit k, shifted by E_k - 28 + nG - JAC_SHIFT + F_k
  logic [2:0]         delta_index;
  logic [2:0]         delta_element;
  logic               delta_shift_load;
  logic               delta_load;
  logic signed [10:0] delta_shift;
  logic signed [10:0] next_shift;
  logic [2:0]         next_element;

  always_comb begin
    delta_index = 3'(time_step - 7'(DELTA_TIME - 1));
    next_element = 3'(DELTA_ORDER[0]);
    delta_element = 3'(DELTA_ORDER[0]);
    for (int n = 0; n < 6; n++) begin
      if (delta_index == 3'(n)) begin
        next_element = 3'(DELTA_ORDER[n]);
      end
      if (delta_index == 3'(n + 1)) begin
        delta_element = 3'(DELTA_ORDER[n]);
      end
    end
  end

  assign delta_shift_load = running && time_step >= 7'(DELTA_TIME - 1)
                            && time_step < 7'(DELTA_TIME + 5);
  assign delta_load = running && time_step >= 7'(DELTA_TIME) && time_step < 7'(DELTA_TIME + 6);
  // the part of the shift common to all elements, once nG is known
  logic signed [10:0] common_shift;

  trk_gated_register #(
    .WIDTH (11)
  ) u_common_shift (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (running && at(time_step, SECOND_PASS_TIME + 1)),
    .d       (11'(scale) - 11'(jac_shift) - 11'sd28),
    .q       (common_shift)
  );

  assign next_shift = 11'($signed(heads[next_element][27:18])) + common_shift
                      + (next_element >= 3'd3 ? 11'sd16 : 11'sd14);

  trk_gated_register #(
    .WIDTH (11)
  ) u_delta_shift (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (delta_shift_load),
    .d       (next_shift),
    .q       (delta_shift)
  );

  logic signed [39:0] product;
  logic signed [59:0] widened;
  logic [5:0]         right;
  logic signed [59:0] aligned;
  logic signed [17:0] delta;

  assign product = accumulators[delta_element];
  assign widened = 60'(product) <<< 20;

  always_comb begin
    if (delta_shift > 11'sd20) begin
      right = '0;
    end else if (delta_shift < -11'sd39) begin
      right = 6'd59;
    end else begin
      right = 6'(11'sd20 - delta_shift);
    end
  end

  assign aligned = widened >>> right;
  assign delta = aligned > 60'sd131071 ? 18'sd131071
               : aligned < -60'sd131072 ? -18'sd131072 : aligned[17:0];

  logic signed [5:0][17:0] deltas;

  for (genvar k = 0; k < 6; k++) begin : g_delta
    trk_gated_register #(
      .WIDTH (18)
    ) u_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (delta_load && delta_element == 3'(k)),
      .d       (delta),
      .q       (deltas[k])
    );
  end

  // E on units 0 to 5, S_k on the same units, the products of N and u, then the composition rows
  always_comb begin
    issues = '{default: ISSUE_IDLE};
    row_select = '{default: ROW_NONE};
    ring_rotate = '0;
    for (int i = 0; i < 3; i++) begin
      for (int m = 0; m < 6; m++) begin
        if (step_flags[i]) begin
          issues[m] = pair_product(source_t'(SRC_R0 + STRETCH_A[m]),
                                   source_t'(SRC_R0 + STRETCH_B[m]), i == 0, 1'b1, 1'b0,
                                   SHIFT_13);
        end
      end
    end
    for (int j = 0; j < 6; j++) begin
      if (running && time_step >= 7'(PRODUCT_TIME) && time_step < 7'(PRODUCT_TIME + 6)) begin
        issues[j] = issue_product(SRC_GM, source_t'(SRC_HM0 + j),
                                  at(time_step, PRODUCT_TIME) ? BASE_ZERO : BASE_ACCUMULATOR,
                                  1'b0, SHIFT_11);
        ring_rotate[j] = 1'b1;
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (step_flags[PAIR_SCHEDULE[p].start]) begin
        issues[PAIR_SCHEDULE[p].unit] = pair_product(PAIR_SCHEDULE[p].first_a,
                                                     PAIR_SCHEDULE[p].first_b, 1'b1,
                                                     PAIR_SCHEDULE[p].first_negate,
                                                     PAIR_SCHEDULE[p].first_quadruple, SHIFT_13);
      end
      if (step_flags[PAIR_SCHEDULE[p].start + 1]) begin
        issues[PAIR_SCHEDULE[p].unit] = pair_product(PAIR_SCHEDULE[p].second_a,
                                                     PAIR_SCHEDULE[p].second_b, 1'b0,
                                                     PAIR_SCHEDULE[p].second_negate,
                                                     PAIR_SCHEDULE[p].second_quadruple, SHIFT_13);
      end
    end
    for (int task_index = 0; task_index < COMPOSE_TASKS; task_index++) begin
      for (int k = 0; k < 3; k++) begin
        if (step_flags[COMPOSE_START[task_index] + k]) begin
          row_select[COMPOSE_SLOT[task_index]] = row_source(PHASE_COMPOSE, task_index, k);
          for (int j = 0; j < 4; j++) begin
            issues[4 * COMPOSE_SLOT[task_index] + j] = row_step(PHASE_COMPOSE, task_index,
                                                                COMPOSE_SLOT[task_index], j, k);
          end
        end
      end
    end
  end

  // E in s18.20 from units 0 to 5, then N in s18.20 and u in s18.18, each taken three cycles
  // after its second product. Registers 0 to 5 take E at step 5 and a pair of their own unit
  // from step 21 on, when the pairs have read the E that they start from.
  logic signed [11:0][17:0] stored;

  for (genvar r = 0; r < 12; r++) begin : g_stored
    localparam int UNIT = r < 8 ? r : PAIR_SCHEDULE[r].unit;

    logic enable;

    always_comb begin
      enable = r < 6 && step_flags[STRETCH_TAKEN];
      for (int p = 0; p < PAIRS; p++) begin
        if (PAIR_REGISTER[p] == r && step_flags[PAIR_SCHEDULE[p].start + 4]) begin
          enable = 1'b1;
        end
      end
    end

    trk_gated_register #(
      .WIDTH (18)
    ) u_register (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (enable),
      .d       (results[UNIT]),
      .q       (stored[r])
    );
  end

  // rig pose, R in s18.16 and t in s18.14
  for (genvar i = 0; i < 3; i++) begin : g_pose_row
    localparam int SLOT = i == 1 ? 1 : 0;
    localparam int TASK = i;

    logic written;

    assign written = at(time_step, COMPOSE_START[TASK] + 5);

    for (genvar j = 0; j < 4; j++) begin : g_element
      logic               enable;
      logic signed [17:0] d;
      logic signed [17:0] q;
      logic [15:0]        header;

      assign header = j == 3 ? header_pose[16 * (9 + i) +: 16]
                             : header_pose[16 * (3 * i + j) +: 16];
      assign enable = load_pose || (written && result_valid[4 * SLOT + j]);
      assign d = load_pose ? {header, 2'b00} : results[4 * SLOT + j];

      trk_gated_register #(
        .WIDTH (18)
      ) u_register (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (enable),
        .d       (d),
        .q       (q)
      );

      if (j == 3) begin : g_translation
        assign translation[i] = q;
        assign pose[16 * (9 + i) +: 16] = q[17:2];
      end else begin : g_rotation
        assign rotation[i][j] = q;
        assign pose[16 * (3 * i + j) +: 16] = q[17:2];
      end
    end
  end

  // Addend of each unit at the accumulation of its first product: 2^32 on the diagonal of E,
  // 2E or 2v, then R or t, each with the rounding constant of its shift.
  function automatic logic signed [39:0] pair_addend(logic [3:0] select,
                                                    logic signed [5:0][17:0] values,
                                                    logic signed [5:0][17:0] delta_values);
    if (select < 4'd6) begin
      return (40'($signed(values[select])) <<< 13) | 40'sh1000;
    end
    return (40'($signed(delta_values[select - 4'd6])) <<< 17) | 40'sh1000;
  endfunction

  always_comb begin
    addends = '0;
    for (int m = 0; m < 6; m++) begin
      if (step_flags[2]) begin
        addends[m] = STRETCH_A[m] == STRETCH_B[m] ? 40'sh1_0000_1000 : 40'sh1000;
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (step_flags[PAIR_SCHEDULE[p].start + 2]) begin
        addends[PAIR_SCHEDULE[p].unit] = pair_addend(PAIR_SCHEDULE[p].addend, stored[5:0],
                                                     deltas);
      end
    end
    for (int task_index = 0; task_index < COMPOSE_TASKS; task_index++) begin
      if (step_flags[COMPOSE_START[task_index] + 2]) begin
        for (int j = 0; j < 3; j++) begin
          addends[4 * COMPOSE_SLOT[task_index] + j] =
            (40'($signed(rotation[task_index][j])) <<< 20) | 40'sh8_0000;
        end
        addends[4 * COMPOSE_SLOT[task_index] + 3] =
          (40'($signed(translation[task_index])) <<< 20) | 40'sh8_0000;
      end
    end
  end

  // operand sources
  always_comb begin
    sources = '0;
    sources[SRC_HALF] = 19'sd32768;
    sources[SRC_GM] = 19'(reduced);
    for (int k = 0; k < 6; k++) begin
      sources[SRC_HM0 + k] = 19'($signed(heads[k][17:0]));
    end
    for (int k = 0; k < 3; k++) begin
      sources[SRC_V0 + k] = 19'($signed(deltas[k]));
      sources[SRC_W0 + k] = 19'($signed(deltas[3 + k]));
    end
    for (int j = 0; j < 3; j++) begin
      sources[SRC_R0 + j] = 19'($signed(rotation_row[j]));
    end
    for (int k = 0; k < 3; k++) begin
      if (compose_step[k]) begin
        for (int j = 0; j < 3; j++) begin
          sources[SRC_N0 + j] |= 19'($signed(stored[PAIR_REGISTER[3 * k + j]]));
        end
        sources[SRC_U] |= 19'($signed(stored[PAIR_REGISTER[9 + k]]));
      end
    end
  end

endmodule
