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
  output logic                            next_running,
  output logic [6:0]                      next_time_step,
  output logic [TRACKED_STEPS-1:0]        next_step_at,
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
  output issue_t      [7:0]               next_issues,
  output logic        [7:0][SOURCES-1:0]  a_select,
  output logic        [7:0][SOURCES-1:0]  b_select,
  output row_source_t [1:0]               next_row_select,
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

  always_comb begin
    next_running = running;
    next_time_step = time_step;
    if (!rst_n) begin
      next_running = 1'b0;
      next_time_step = '0;
    end else if (update_start) begin
      next_running = 1'b1;
      next_time_step = '0;
    end else if (warp_start) begin
      next_running = 1'b1;
      next_time_step = 7'(WARP_TIME);
    end else if (running) begin
      next_time_step = time_step + 7'd1;
      if (warps_done) begin
        next_running = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    running <= next_running;
    time_step <= next_time_step;
  end

  // The step also one-hot, bit t set when running at step t. A tracking run ends with warps_done
  // at step 82, so the count never wraps, and a start comes only between runs, after warps_done,
  // so the chain below equals the decode of the counter without being cleared by a start. That
  // keeps the starts, which come from the frame control, off the wide decode of the next step.
  logic [TRACKED_STEPS-1:0] step_at;

  always_comb begin
    for (int t = 0; t < TRACKED_STEPS; t++) begin
      if (t == 0) begin
        next_step_at[t] = rst_n && update_start;
      end else begin
        next_step_at[t] = rst_n && ((t == WARP_TIME && warp_start)
                                    || (step_at[t - 1] && !warps_done));
      end
    end
  end

  always_ff @(posedge clk) begin
    step_at <= next_step_at;
  end

  function automatic logic at(logic [6:0] now, int offset);
    return now == 7'(offset);
  endfunction

  // Steps 0 to 30 of the update are also kept one-hot, so that the issues, addends and result
  // registers of E, N, u and the composition decode from one register each.
  localparam int FLAGGED_STEPS = 31;

  logic [FLAGGED_STEPS-1:0] step_flags;
  logic [FLAGGED_STEPS-1:0] next_flags;

  // a start comes only after the flags of the last update have run out, as for the chain above
  always_comb begin
    if (!rst_n) begin
      next_flags = '0;
    end else begin
      next_flags = {step_flags[FLAGGED_STEPS-2:0], update_start};
    end
  end

  always_ff @(posedge clk) begin
    step_flags <= next_flags;
  end

  // steps of the products of S_k
  logic [5:0] product_steps;

  assign product_steps = step_at[PRODUCT_TIME +: 6];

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

  // sum of the four gradients, element j in turn, twice, the element one-hot
  logic [5:0]         element_select;
  logic signed [43:0] total;
  logic               total_clk;
  logic signed [43:0] held_total;

  // the element is also registered once for each partition's gradient, to spread its fan-out
  logic [3:0][5:0] gradient_select;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 6; e++) begin
        gradient_select[p][e] <= next_step_at[e] || next_step_at[SECOND_PASS_TIME + e];
      end
    end
  end

  for (genvar e = 0; e < 6; e++) begin : g_element
    assign element_select[e] = step_at[e] || step_at[SECOND_PASS_TIME + e];
  end

  logic signed [3:0][41:0] selected;

  always_comb begin
    selected = '0;
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 6; e++) begin
        if (gradient_select[p][e]) begin
          selected[p] |= gradients[p][e];
        end
      end
    end
  end

  // four gradients to two rows, then one prefix add
  logic [3:0][43:0] extended;
  logic [43:0]      first_sum;
  logic [43:0]      first_carry;
  logic [43:0]      second_sum;
  logic [43:0]      second_carry;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      extended[p] = 44'($signed(selected[p]));
    end
  end

  assign first_sum = extended[0] ^ extended[1] ^ extended[2];
  assign first_carry = ((extended[0] & extended[1]) | (extended[0] & extended[2])
                        | (extended[1] & extended[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ extended[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & extended[3])
                         | (first_carry & extended[3])) << 1;

  trk_prefix_adder #(
    .WIDTH (44)
  ) u_total_adder (
    .a   (second_sum),
    .b   (second_carry),
    .sum (total)
  );

  trk_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (element_select != '0),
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

  // the scale is held twice, the copy driving only the shifter of the reduction
  logic [4:0] shifter_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale <= '0;
      shifter_scale <= '0;
    end else if (measuring) begin
      if (time_step == 7'd1 || excess > scale) begin
        scale <= excess;
        shifter_scale <= excess;
      end
    end
  end

  logic signed [17:0] reduced;
  logic signed [43:0] shifted_total;

  assign shifted_total = held_total >>> shifter_scale;

  trk_gated_register #(
    .WIDTH (18)
  ) u_reduced (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (reducing),
    .d       (shifted_total[17:0]),
    .q       (reduced)
  );

  // Delta from S_k in the accumulator of unit k, shifted by E_k - 28 + nG - JAC_SHIFT + F_k. The
  // element whose shift is found and the element that is aligned are one-hot, and the shift is
  // held as the right shift of the aligner.
  logic [5:0] shift_element;
  logic [5:0] delta_element;

  for (genvar n = 0; n < 6; n++) begin : g_delta_step
    assign shift_element[DELTA_ORDER[n]] = step_at[DELTA_TIME - 1 + n];
    assign delta_element[DELTA_ORDER[n]] = step_at[DELTA_TIME + n];
  end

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

  logic signed [9:0]  exponent;
  logic signed [10:0] next_shift;
  logic [5:0]         next_right;
  logic [5:0]         right;

  always_comb begin
    exponent = '0;
    for (int k = 0; k < 6; k++) begin
      if (shift_element[k]) begin
        exponent |= heads[k][27:18];
      end
    end
  end

  assign next_shift = 11'(exponent) + common_shift
                      + (shift_element[5:3] != '0 ? 11'sd16 : 11'sd14);

  always_comb begin
    if (next_shift > 11'sd20) begin
      next_right = '0;
    end else if (next_shift < -11'sd39) begin
      next_right = 6'd59;
    end else begin
      next_right = 6'(11'sd20 - next_shift);
    end
  end

  trk_gated_register #(
    .WIDTH (6)
  ) u_delta_right (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (shift_element != '0),
    .d       (next_right),
    .q       (right)
  );

  logic signed [39:0] product;
  logic signed [59:0] widened;
  logic signed [59:0] aligned;
  logic signed [17:0] delta;

  always_comb begin
    product = '0;
    for (int k = 0; k < 6; k++) begin
      if (delta_element[k]) begin
        product |= accumulators[k];
      end
    end
  end

  assign widened = 60'(product) <<< 20;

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
      .enable  (delta_element[k]),
      .d       (delta),
      .q       (deltas[k])
    );
  end

  // Issues of the next cycle, their operand selects registered: E on units 0 to 5, S_k on the same
  // units, the products of N and u, then the composition rows.
  always_comb begin
    next_issues = '{default: ISSUE_IDLE};
    next_row_select = '{default: ROW_NONE};
    for (int i = 0; i < 3; i++) begin
      for (int m = 0; m < 6; m++) begin
        if (next_flags[i]) begin
          next_issues[m] = pair_product(source_t'(SRC_R0 + STRETCH_A[m]),
                                        source_t'(SRC_R0 + STRETCH_B[m]), i == 0, 1'b1, 1'b0,
                                        SHIFT_13);
        end
      end
    end
    for (int j = 0; j < 6; j++) begin
      if (next_step_at[PRODUCT_TIME +: 6] != '0) begin
        next_issues[j] = issue_product(SRC_GM, source_t'(SRC_HM0 + j),
                                       next_step_at[PRODUCT_TIME] ? BASE_ZERO : BASE_ACCUMULATOR,
                                       1'b0, SHIFT_11);
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (next_flags[PAIR_SCHEDULE[p].start]) begin
        next_issues[PAIR_SCHEDULE[p].unit] = pair_product(PAIR_SCHEDULE[p].first_a,
                                                          PAIR_SCHEDULE[p].first_b, 1'b1,
                                                          PAIR_SCHEDULE[p].first_negate,
                                                          PAIR_SCHEDULE[p].first_quadruple,
                                                          SHIFT_13);
      end
      if (next_flags[PAIR_SCHEDULE[p].start + 1]) begin
        next_issues[PAIR_SCHEDULE[p].unit] = pair_product(PAIR_SCHEDULE[p].second_a,
                                                          PAIR_SCHEDULE[p].second_b, 1'b0,
                                                          PAIR_SCHEDULE[p].second_negate,
                                                          PAIR_SCHEDULE[p].second_quadruple,
                                                          SHIFT_13);
      end
    end
    for (int task_index = 0; task_index < COMPOSE_TASKS; task_index++) begin
      for (int k = 0; k < 3; k++) begin
        if (next_flags[COMPOSE_START[task_index] + k]) begin
          next_row_select[COMPOSE_SLOT[task_index]] = row_source(PHASE_COMPOSE, task_index, k);
          for (int j = 0; j < 4; j++) begin
            next_issues[4 * COMPOSE_SLOT[task_index] + j] =
              row_step(PHASE_COMPOSE, task_index, COMPOSE_SLOT[task_index], j, k);
          end
        end
      end
    end
  end

  function automatic logic [1:0][7:0][SOURCES-1:0] used_sources();
    logic [1:0][7:0][SOURCES-1:0] used;
    issue_t                       step;
    used = '0;
    for (int m = 0; m < 6; m++) begin
      used[0][m][SRC_R0 + STRETCH_A[m]] = 1'b1;
      used[1][m][SRC_R0 + STRETCH_B[m]] = 1'b1;
      used[0][m][SRC_GM] = 1'b1;
      used[1][m][SRC_HM0 + m] = 1'b1;
    end
    for (int p = 0; p < PAIRS; p++) begin
      used[0][PAIR_SCHEDULE[p].unit][PAIR_SCHEDULE[p].first_a] = 1'b1;
      used[1][PAIR_SCHEDULE[p].unit][PAIR_SCHEDULE[p].first_b] = 1'b1;
      used[0][PAIR_SCHEDULE[p].unit][PAIR_SCHEDULE[p].second_a] = 1'b1;
      used[1][PAIR_SCHEDULE[p].unit][PAIR_SCHEDULE[p].second_b] = 1'b1;
    end
    for (int task_index = 0; task_index < COMPOSE_TASKS; task_index++) begin
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 4; j++) begin
          step = row_step(PHASE_COMPOSE, task_index, COMPOSE_SLOT[task_index], j, k);
          used[0][4 * COMPOSE_SLOT[task_index] + j][step.a] = 1'b1;
          used[1][4 * COMPOSE_SLOT[task_index] + j][step.b] = 1'b1;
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

  // the rings move with the products of S_k
  assign ring_rotate = {6{product_steps != '0}};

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

  // The steps at which the units take an addend are registered from the next step once for each
  // unit, so that each copy selects the addend of one unit alone.
  localparam int ADDEND_STEPS [8] = '{2, 19, 20, 21, 22, 23, 27, 30};

  function automatic int addend_index(int step);
    for (int n = 0; n < 8; n++) begin
      if (ADDEND_STEPS[n] == step) begin
        return n;
      end
    end
    return 0;
  endfunction

  logic [7:0][7:0] addend_at;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      for (int n = 0; n < 8; n++) begin
        addend_at[m][n] <= next_flags[ADDEND_STEPS[n]];
      end
    end
  end

  always_comb begin
    int unit;
    addends = '0;
    for (int m = 0; m < 6; m++) begin
      if (addend_at[m][addend_index(2)]) begin
        addends[m] = STRETCH_A[m] == STRETCH_B[m] ? 40'sh1_0000_1000 : 40'sh1000;
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (addend_at[PAIR_SCHEDULE[p].unit][addend_index(PAIR_SCHEDULE[p].start + 2)]) begin
        addends[PAIR_SCHEDULE[p].unit] = pair_addend(PAIR_SCHEDULE[p].addend, stored[5:0],
                                                     deltas);
      end
    end
    for (int task_index = 0; task_index < COMPOSE_TASKS; task_index++) begin
      for (int j = 0; j < 4; j++) begin
        unit = 4 * COMPOSE_SLOT[task_index] + j;
        if (addend_at[unit][addend_index(COMPOSE_START[task_index] + 2)]) begin
          addends[unit] = j == 3 ? (40'($signed(translation[task_index])) <<< 20) | 40'sh8_0000
                                 : (40'($signed(rotation[task_index][j])) <<< 20) | 40'sh8_0000;
        end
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
