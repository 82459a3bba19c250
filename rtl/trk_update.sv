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
  output logic signed [SOURCES-1:0][18:0] sources
);

  // steps, counted from the cycle after update_start
  localparam int SECOND_PASS_TIME = 6;
  localparam int PRODUCT_TIME = 8;
  localparam int DELTA_TIME = 16;
  localparam int WARP_TIME = 26;

  // delta in the order that the composition needs it: w2, w1, v0, w0, v1, v2
  localparam int DELTA_ORDER [6] = '{5, 4, 0, 3, 1, 2};

  // composition rows
  localparam int COMPOSE_TASKS = 3;
  localparam int COMPOSE_START [COMPOSE_TASKS] = '{20, 20, 23};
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

  // S_k on units 0 to 5, then the composition rows
  always_comb begin
    issues = '{default: ISSUE_IDLE};
    row_select = '{default: ROW_NONE};
    ring_rotate = '0;
    for (int j = 0; j < 6; j++) begin
      if (running && time_step >= 7'(PRODUCT_TIME) && time_step < 7'(PRODUCT_TIME + 6)) begin
        issues[j] = issue_product(SRC_GM, source_t'(SRC_HM0 + j),
                                  at(time_step, PRODUCT_TIME) ? BASE_ZERO : BASE_ACCUMULATOR,
                                  1'b0, SHIFT_11);
        ring_rotate[j] = 1'b1;
      end
    end
    for (int task_index = 0; task_index < COMPOSE_TASKS; task_index++) begin
      for (int k = 0; k < 3; k++) begin
        if (running && at(time_step, COMPOSE_START[task_index] + k)) begin
          row_select[COMPOSE_SLOT[task_index]] = row_source(PHASE_COMPOSE, task_index, k);
          for (int j = 0; j < 4; j++) begin
            issues[4 * COMPOSE_SLOT[task_index] + j] = row_step(PHASE_COMPOSE, task_index,
                                                                COMPOSE_SLOT[task_index], j, k);
          end
        end
      end
    end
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

  // operand sources
  always_comb begin
    sources = '0;
    sources[SRC_UNIT] = 19'sd65536;
    sources[SRC_GM] = 19'(reduced);
    for (int k = 0; k < 6; k++) begin
      sources[SRC_HM0 + k] = 19'($signed(heads[k][17:0]));
    end
    for (int k = 0; k < 3; k++) begin
      sources[SRC_V0 + k] = 19'($signed(deltas[k]));
      sources[SRC_W0 + k] = 19'($signed(deltas[3 + k]));
    end
  end

endmodule
