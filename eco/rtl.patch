Release 1.1 composition of the pose update.

Release 1.0 composes the update to first order, rounds by the floor and never re-orthonormalizes
the rotation, so R stretches with every frame tracked against one keyframe
(runs/rotation_drift.rst). The update now composes to second order and re-orthonormalizes R in
the same product, every result rounded to nearest, as doc/spec.rst (Update) gives it.
E = (I - R^T R) / 2 is computed while the gradients are summed, N = E - W + W^2 / 2 and
u = v - (w x v) / 2 as pairs of products after the deltas, and the row tasks of the composition
start from R and t as the addend of each unit. E and N share their registers, and each unit
takes the current row of R, N or u through one source. The update takes 5 more cycles, so the warp
derivation starts at step 31 instead of 26. Ports, register map, partition and SRAMs are
unchanged. Apply with patch -p1 from the root of a copy of the tree.

diff --git a/rtl/trk_arith.sv b/rtl/trk_arith.sv
index 2626a75..7103dfc 100644
--- a/rtl/trk_arith.sv
+++ b/rtl/trk_arith.sv
@@ -61,6 +61,7 @@ module trk_arith
   logic signed [2:0][17:0]         translation;
   logic signed [2:0][2:0][15:0]    held_rotation;
   logic signed [2:0][15:0]         held_translation;
+  logic signed [7:0][39:0]         addends;
   logic signed [7:0][39:0]         sums;
   logic signed [7:0][39:0]         accumulators;
   logic        [7:0]               result_valid;
@@ -77,6 +78,7 @@ module trk_arith
     .ring_heads         (heads),
     .translation        (translation),
     .camera_translation (held_translation),
+    .addends            (addends),
     .sums               (sums),
     .accumulators       (accumulators),
     .result_valid       (result_valid),
@@ -263,6 +265,7 @@ module trk_arith
     .issues       (issues[UPDATE]),
     .row_select   (update_rows),
     .ring_rotate  (update_rotate),
+    .addends      (addends),
     .sources      (program_sources[UPDATE])
   );
 
diff --git a/rtl/trk_arith_pkg.sv b/rtl/trk_arith_pkg.sv
index 9bb490d..2a3997c 100644
--- a/rtl/trk_arith_pkg.sv
+++ b/rtl/trk_arith_pkg.sv
@@ -3,7 +3,7 @@ package trk_arith_pkg;
   // operand sources of the multiply-accumulate units
   typedef enum logic [6:0] {
     SRC_NONE,
-    SRC_UNIT,
+    SRC_HALF,
     // record and camera of the keyframe switch
     SRC_DX,
     SRC_DY,
@@ -88,6 +88,14 @@ package trk_arith_pkg;
     SRC_DB0,
     SRC_DB1,
     SRC_DB2,
+    // composition: row i of R for E at step i, row k of N and u[k] at step k of a row task
+    SRC_R0,
+    SRC_R1,
+    SRC_R2,
+    SRC_N0,
+    SRC_N1,
+    SRC_N2,
+    SRC_U,
     SRC_COUNT
   } source_t;
 
@@ -117,11 +125,12 @@ package trk_arith_pkg;
     ROW_COUNT
   } row_source_t;
 
-  // first addend of the accumulator stage
+  // first addend of the accumulator stage, the update's own addend of each unit included
   typedef enum logic [1:0] {
     BASE_ZERO,
     BASE_ACCUMULATOR,
-    BASE_EXTERNAL
+    BASE_EXTERNAL,
+    BASE_ADDEND
   } base_t;
 
   // external addends: a ring head for the Hessian, a translation scaled by 2^16 for the warp
@@ -230,24 +239,19 @@ package trk_arith_pkg;
 
   // Tracking runs in row tasks. The four units of a slot (0 to 3 or 4 to 7) share row i of the
   // left factor for three steps k, and unit j takes element k of column j of the right factor.
-  // Column 3 adds a translation scaled by 2^16.
+  // Column 3 adds a translation scaled by 2^16. The composition starts every column from the
+  // update's addend, R or t scaled with its rounding constant.
   typedef enum logic [1:0] {
     PHASE_COMPOSE,
     PHASE_ROTATE,
     PHASE_TRANSFORM
   } phase_t;
 
-  // right operands of R (2^16 I - [w]x), t - R v, R Rc^T, t - R p, Rc Q and tc + Rc d
+  // right operands of R + R N, t - R u, R Rc^T, t - R p, Rc Q and tc + Rc d
   function automatic source_t column_source(phase_t phase, int j, int k);
     case (phase)
       PHASE_COMPOSE: begin
-        if (j == 3) begin
-          return source_t'(SRC_V0 + k);
-        end
-        if (j == k) begin
-          return SRC_UNIT;
-        end
-        return source_t'(SRC_W0 + 3 - j - k);
+        return j == 3 ? SRC_U : source_t'(SRC_N0 + j);
       end
       PHASE_ROTATE: begin
         return j == 3 ? source_t'(SRC_PC0 + k) : source_t'(SRC_RC00 + 3 * j + k);
@@ -260,8 +264,7 @@ package trk_arith_pkg;
 
   function automatic logic column_negate(phase_t phase, int j, int k);
     case (phase)
-      PHASE_COMPOSE: return j == 3 || (k == 0 && j == 2) || (k == 1 && j == 0)
-                            || (k == 2 && j == 1);
+      PHASE_COMPOSE: return j == 3;
       PHASE_ROTATE:  return j == 3;
       default:       return 1'b0;
     endcase
@@ -273,21 +276,32 @@ package trk_arith_pkg;
   endfunction
 
   function automatic shift_t column_shift(phase_t phase, int j);
-    return phase == PHASE_COMPOSE || (phase == PHASE_ROTATE && j == 3) ? SHIFT_16 : SHIFT_14;
+    if (phase == PHASE_COMPOSE) begin
+      return SHIFT_20;
+    end
+    return phase == PHASE_ROTATE && j == 3 ? SHIFT_16 : SHIFT_14;
   endfunction
 
   function automatic external_t column_external(phase_t phase, int row);
     return phase == PHASE_TRANSFORM ? external_t'(EXT_TB0 + row) : external_t'(EXT_T0 + row);
   endfunction
 
-  // step k of a row task on column j of a slot, the translation added at the first step
+  function automatic base_t first_base(phase_t phase, int j);
+    if (phase == PHASE_COMPOSE) begin
+      return BASE_ADDEND;
+    end
+    return j == 3 ? BASE_EXTERNAL : BASE_ZERO;
+  endfunction
+
+  // step k of a row task on column j of a slot, the addend taken at the first step
   function automatic issue_t row_step(phase_t phase, int row, int slot, int j, int k);
     return '{
       valid: 1'b1,
       a: source_t'(SRC_ROW0 + slot),
       b: column_source(phase, j, k),
-      base: k > 0 ? BASE_ACCUMULATOR : j == 3 ? BASE_EXTERNAL : BASE_ZERO,
-      external: j == 3 && k == 0 ? column_external(phase, row) : EXT_NONE,
+      base: k > 0 ? BASE_ACCUMULATOR : first_base(phase, j),
+      external: j == 3 && k == 0 && phase != PHASE_COMPOSE ? column_external(phase, row)
+                                                            : EXT_NONE,
       negate: column_negate(phase, j, k),
       quadruple: 1'b0,
       shift: column_shift(phase, j)
diff --git a/rtl/trk_mac.sv b/rtl/trk_mac.sv
index fb22d42..8f10fb4 100644
--- a/rtl/trk_mac.sv
+++ b/rtl/trk_mac.sv
@@ -16,6 +16,7 @@ module trk_mac
   input  logic                               quadruple,
   input  shift_t                             shift,
   input  logic signed [EXT_COUNT-1:0][39:0]  externals,
+  input  logic signed [39:0]                 addend,
   output logic signed [39:0]                 sum,
   output logic signed [39:0]                 accumulator,
   output logic                               result_valid,
@@ -101,6 +102,8 @@ module trk_mac
           first |= externals[e];
         end
       end
+    end else if (multiplied.base == BASE_ADDEND) begin
+      first = addend;
     end
   end
 
diff --git a/rtl/trk_mac_array.sv b/rtl/trk_mac_array.sv
index 3525b61..c696c16 100644
--- a/rtl/trk_mac_array.sv
+++ b/rtl/trk_mac_array.sv
@@ -11,6 +11,7 @@ module trk_mac_array
   input  logic signed [5:0][38:0]               ring_heads,
   input  logic signed [2:0][17:0]               translation,
   input  logic signed [2:0][15:0]               camera_translation,
+  input  logic signed [7:0][39:0]               addends,
   output logic signed [7:0][39:0]               sums,
   output logic signed [7:0][39:0]               accumulators,
   output logic        [7:0]                     result_valid,
@@ -115,6 +116,7 @@ module trk_mac_array
       .quadruple    (merged.quadruple),
       .shift        (merged.shift),
       .externals    (externals),
+      .addend       (addends[m]),
       .sum          (sums[m]),
       .accumulator  (accumulators[m]),
       .result_valid (result_valid[m]),
diff --git a/rtl/trk_update.sv b/rtl/trk_update.sv
index 7e1e3db..30ee42e 100644
--- a/rtl/trk_update.sv
+++ b/rtl/trk_update.sv
@@ -23,21 +23,68 @@ module trk_update
   output issue_t      [7:0]               issues,
   output row_source_t [1:0]               row_select,
   output logic        [5:0]               ring_rotate,
+  output logic signed [7:0][39:0]         addends,
   output logic signed [SOURCES-1:0][18:0] sources
 );
 
   // steps, counted from the cycle after update_start
+  localparam int STRETCH_TAKEN = 5;
   localparam int SECOND_PASS_TIME = 6;
   localparam int PRODUCT_TIME = 8;
   localparam int DELTA_TIME = 16;
-  localparam int WARP_TIME = 26;
-
-  // delta in the order that the composition needs it: w2, w1, v0, w0, v1, v2
-  localparam int DELTA_ORDER [6] = '{5, 4, 0, 3, 1, 2};
+  localparam int WARP_TIME = 31;
+
+  // delta in the order that the step products need it: w1, w2, w0, v2, v1, v0
+  localparam int DELTA_ORDER [6] = '{4, 5, 3, 2, 1, 0};
+
+  // E = (I - R^T R) / 2 on units 0 to 5, element (a, b) on unit m, while the gradients are summed
+  localparam int STRETCH_A [6] = '{0, 1, 2, 0, 0, 1};
+  localparam int STRETCH_B [6] = '{0, 1, 2, 1, 2, 2};
+
+  // Each element of 2N = 2E - 2W + W^2 and of 2u = 2v - w x v is a pair of products on one unit
+  // in consecutive cycles, the first added to the unit's addend (E or v with its rounding
+  // constant). Each unit starts only after the delta aligner has read its S_k. Pairs 0 to 8 give
+  // N row by row, 9 to 11 give u. The two factors of each product are ordered so that a unit
+  // takes as few sources as it can on either side.
+  typedef struct packed {
+    logic [6:0] start;
+    logic [2:0] unit;
+    source_t    first_a;
+    source_t    first_b;
+    logic       first_negate;
+    logic       first_quadruple;
+    source_t    second_a;
+    source_t    second_b;
+    logic       second_negate;
+    logic       second_quadruple;
+    logic [3:0] addend;
+  } pair_t;
+
+  localparam int PAIRS = 12;
+
+  // register of each pair's result, the first pair of unit m in register m and pairs 8 to 11 in
+  // registers 8 to 11
+  localparam int PAIR_REGISTER [PAIRS] = '{4, 5, 3, 6, 7, 2, 1, 0, 8, 9, 10, 11};
+
+  // addends 0 to 5 are E00, E11, E22, E01, E02 and E12, 6 to 8 are v0 to v2
+  localparam pair_t PAIR_SCHEDULE [PAIRS] = '{
+    '{7'd17, 3'd4, SRC_W1, SRC_W1,   1'b1, 1'b0, SRC_W2, SRC_W2,   1'b1, 1'b0, 4'd0},
+    '{7'd18, 3'd5, SRC_W2, SRC_HALF, 1'b0, 1'b1, SRC_W1, SRC_W0,   1'b0, 1'b0, 4'd3},
+    '{7'd18, 3'd3, SRC_HALF, SRC_W1, 1'b1, 1'b1, SRC_W0, SRC_W2,   1'b0, 1'b0, 4'd4},
+    '{7'd18, 3'd6, SRC_HALF, SRC_W2, 1'b1, 1'b1, SRC_W0, SRC_W1,   1'b0, 1'b0, 4'd3},
+    '{7'd18, 3'd7, SRC_W2, SRC_W2,   1'b1, 1'b0, SRC_W0, SRC_W0,   1'b1, 1'b0, 4'd1},
+    '{7'd18, 3'd2, SRC_W1, SRC_W2,   1'b0, 1'b0, SRC_W0, SRC_HALF, 1'b0, 1'b1, 4'd5},
+    '{7'd18, 3'd1, SRC_W1, SRC_HALF, 1'b0, 1'b1, SRC_W0, SRC_W2,   1'b0, 1'b0, 4'd4},
+    '{7'd19, 3'd0, SRC_W0, SRC_HALF, 1'b1, 1'b1, SRC_W1, SRC_W2,   1'b0, 1'b0, 4'd5},
+    '{7'd19, 3'd4, SRC_W0, SRC_W0,   1'b1, 1'b0, SRC_W1, SRC_W1,   1'b1, 1'b0, 4'd2},
+    '{7'd20, 3'd5, SRC_W1, SRC_V2,   1'b1, 1'b0, SRC_W2, SRC_V1,   1'b0, 1'b0, 4'd6},
+    '{7'd21, 3'd3, SRC_W0, SRC_V2,   1'b0, 1'b0, SRC_V0, SRC_W2,   1'b1, 1'b0, 4'd7},
+    '{7'd21, 3'd6, SRC_W0, SRC_V1,   1'b1, 1'b0, SRC_V0, SRC_W1,   1'b0, 1'b0, 4'd8}
+  };
 
   // composition rows
   localparam int COMPOSE_TASKS = 3;
-  localparam int COMPOSE_START [COMPOSE_TASKS] = '{20, 20, 23};
+  localparam int COMPOSE_START [COMPOSE_TASKS] = '{25, 25, 28};
   localparam int COMPOSE_SLOT [COMPOSE_TASKS] = '{0, 1, 0};
 
   always_ff @(posedge clk) begin
@@ -62,6 +109,59 @@ module trk_update
     return now == 7'(offset);
   endfunction
 
+  // Steps 0 to 30 of the update are also kept one-hot, so that the issues, addends and result
+  // registers of E, N, u and the composition decode from one register each.
+  localparam int FLAGGED_STEPS = 31;
+
+  logic [FLAGGED_STEPS-1:0] step_flags;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      step_flags <= '0;
+    end else if (update_start) begin
+      step_flags <= FLAGGED_STEPS'(1);
+    end else begin
+      step_flags <= step_flags << 1;
+    end
+  end
+
+  function automatic issue_t pair_product(source_t a, source_t b, logic first, logic negate,
+                                          logic quadruple, shift_t shift);
+    return '{valid: 1'b1, a: a, b: b, base: first ? BASE_ADDEND : BASE_ACCUMULATOR,
+             external: EXT_NONE, negate: negate, quadruple: quadruple, shift: shift};
+  endfunction
+
+  // Row i of R for E at step i, and step k of the row tasks of the composition. Both are kept
+  // apart from the step flags, so that the flags do not drive the wide source multiplexers.
+  logic [2:0]              stretch_row;
+  logic [2:0]              compose_step;
+  logic signed [2:0][17:0] rotation_row;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stretch_row <= '0;
+      compose_step <= '0;
+    end else if (update_start) begin
+      stretch_row <= 3'b001;
+      compose_step <= '0;
+    end else begin
+      stretch_row <= stretch_row << 1;
+      for (int k = 0; k < 3; k++) begin
+        compose_step[k] <= step_flags[COMPOSE_START[0] - 1 + k]
+                           || step_flags[COMPOSE_START[2] - 1 + k];
+      end
+    end
+  end
+
+  always_comb begin
+    rotation_row = '0;
+    for (int i = 0; i < 3; i++) begin
+      if (stretch_row[i]) begin
+        rotation_row |= rotation[i];
+      end
+    end
+  end
+
   // sum of the four gradients, element j in turn, twice
   logic [2:0]         element;
   logic signed [43:0] total;
@@ -231,11 +331,20 @@ module trk_update
     );
   end
 
-  // S_k on units 0 to 5, then the composition rows
+  // E on units 0 to 5, S_k on the same units, the products of N and u, then the composition rows
   always_comb begin
     issues = '{default: ISSUE_IDLE};
     row_select = '{default: ROW_NONE};
     ring_rotate = '0;
+    for (int i = 0; i < 3; i++) begin
+      for (int m = 0; m < 6; m++) begin
+        if (step_flags[i]) begin
+          issues[m] = pair_product(source_t'(SRC_R0 + STRETCH_A[m]),
+                                   source_t'(SRC_R0 + STRETCH_B[m]), i == 0, 1'b1, 1'b0,
+                                   SHIFT_13);
+        end
+      end
+    end
     for (int j = 0; j < 6; j++) begin
       if (running && time_step >= 7'(PRODUCT_TIME) && time_step < 7'(PRODUCT_TIME + 6)) begin
         issues[j] = issue_product(SRC_GM, source_t'(SRC_HM0 + j),
@@ -244,9 +353,23 @@ module trk_update
         ring_rotate[j] = 1'b1;
       end
     end
+    for (int p = 0; p < PAIRS; p++) begin
+      if (step_flags[PAIR_SCHEDULE[p].start]) begin
+        issues[PAIR_SCHEDULE[p].unit] = pair_product(PAIR_SCHEDULE[p].first_a,
+                                                     PAIR_SCHEDULE[p].first_b, 1'b1,
+                                                     PAIR_SCHEDULE[p].first_negate,
+                                                     PAIR_SCHEDULE[p].first_quadruple, SHIFT_13);
+      end
+      if (step_flags[PAIR_SCHEDULE[p].start + 1]) begin
+        issues[PAIR_SCHEDULE[p].unit] = pair_product(PAIR_SCHEDULE[p].second_a,
+                                                     PAIR_SCHEDULE[p].second_b, 1'b0,
+                                                     PAIR_SCHEDULE[p].second_negate,
+                                                     PAIR_SCHEDULE[p].second_quadruple, SHIFT_13);
+      end
+    end
     for (int task_index = 0; task_index < COMPOSE_TASKS; task_index++) begin
       for (int k = 0; k < 3; k++) begin
-        if (running && at(time_step, COMPOSE_START[task_index] + k)) begin
+        if (step_flags[COMPOSE_START[task_index] + k]) begin
           row_select[COMPOSE_SLOT[task_index]] = row_source(PHASE_COMPOSE, task_index, k);
           for (int j = 0; j < 4; j++) begin
             issues[4 * COMPOSE_SLOT[task_index] + j] = row_step(PHASE_COMPOSE, task_index,
@@ -257,6 +380,36 @@ module trk_update
     end
   end
 
+  // E in s18.20 from units 0 to 5, then N in s18.20 and u in s18.18, each taken three cycles
+  // after its second product. Registers 0 to 5 take E at step 5 and a pair of their own unit
+  // from step 21 on, when the pairs have read the E that they start from.
+  logic signed [11:0][17:0] stored;
+
+  for (genvar r = 0; r < 12; r++) begin : g_stored
+    localparam int UNIT = r < 8 ? r : PAIR_SCHEDULE[r].unit;
+
+    logic enable;
+
+    always_comb begin
+      enable = r < 6 && step_flags[STRETCH_TAKEN];
+      for (int p = 0; p < PAIRS; p++) begin
+        if (PAIR_REGISTER[p] == r && step_flags[PAIR_SCHEDULE[p].start + 4]) begin
+          enable = 1'b1;
+        end
+      end
+    end
+
+    trk_gated_register #(
+      .WIDTH (18)
+    ) u_register (
+      .clk     (clk),
+      .scan_en (scan_en),
+      .enable  (enable),
+      .d       (results[UNIT]),
+      .q       (stored[r])
+    );
+  end
+
   // rig pose, R in s18.16 and t in s18.14
   for (genvar i = 0; i < 3; i++) begin : g_pose_row
     localparam int SLOT = i == 1 ? 1 : 0;
@@ -297,10 +450,46 @@ module trk_update
     end
   end
 
+  // Addend of each unit at the accumulation of its first product: 2^32 on the diagonal of E,
+  // 2E or 2v, then R or t, each with the rounding constant of its shift.
+  function automatic logic signed [39:0] pair_addend(logic [3:0] select,
+                                                    logic signed [5:0][17:0] values,
+                                                    logic signed [5:0][17:0] delta_values);
+    if (select < 4'd6) begin
+      return (40'($signed(values[select])) <<< 13) | 40'sh1000;
+    end
+    return (40'($signed(delta_values[select - 4'd6])) <<< 17) | 40'sh1000;
+  endfunction
+
+  always_comb begin
+    addends = '0;
+    for (int m = 0; m < 6; m++) begin
+      if (step_flags[2]) begin
+        addends[m] = STRETCH_A[m] == STRETCH_B[m] ? 40'sh1_0000_1000 : 40'sh1000;
+      end
+    end
+    for (int p = 0; p < PAIRS; p++) begin
+      if (step_flags[PAIR_SCHEDULE[p].start + 2]) begin
+        addends[PAIR_SCHEDULE[p].unit] = pair_addend(PAIR_SCHEDULE[p].addend, stored[5:0],
+                                                     deltas);
+      end
+    end
+    for (int task_index = 0; task_index < COMPOSE_TASKS; task_index++) begin
+      if (step_flags[COMPOSE_START[task_index] + 2]) begin
+        for (int j = 0; j < 3; j++) begin
+          addends[4 * COMPOSE_SLOT[task_index] + j] =
+            (40'($signed(rotation[task_index][j])) <<< 20) | 40'sh8_0000;
+        end
+        addends[4 * COMPOSE_SLOT[task_index] + 3] =
+          (40'($signed(translation[task_index])) <<< 20) | 40'sh8_0000;
+      end
+    end
+  end
+
   // operand sources
   always_comb begin
     sources = '0;
-    sources[SRC_UNIT] = 19'sd65536;
+    sources[SRC_HALF] = 19'sd32768;
     sources[SRC_GM] = 19'(reduced);
     for (int k = 0; k < 6; k++) begin
       sources[SRC_HM0 + k] = 19'($signed(heads[k][17:0]));
@@ -309,6 +498,17 @@ module trk_update
       sources[SRC_V0 + k] = 19'($signed(deltas[k]));
       sources[SRC_W0 + k] = 19'($signed(deltas[3 + k]));
     end
+    for (int j = 0; j < 3; j++) begin
+      sources[SRC_R0 + j] = 19'($signed(rotation_row[j]));
+    end
+    for (int k = 0; k < 3; k++) begin
+      if (compose_step[k]) begin
+        for (int j = 0; j < 3; j++) begin
+          sources[SRC_N0 + j] |= 19'($signed(stored[PAIR_REGISTER[3 * k + j]]));
+        end
+        sources[SRC_U] |= 19'($signed(stored[PAIR_REGISTER[9 + k]]));
+      end
+    end
   end
 
 endmodule
diff --git a/rtl/trk_warp_derive.sv b/rtl/trk_warp_derive.sv
index e919415..83a38ba 100644
--- a/rtl/trk_warp_derive.sv
+++ b/rtl/trk_warp_derive.sv
@@ -41,36 +41,36 @@ module trk_warp_derive
   localparam int TASKS = 24;
 
   localparam task_t SCHEDULE [TASKS] = '{
-    '{7'd26, 1'b0, PHASE_ROTATE,    2'd0, 2'd0},
-    '{7'd26, 1'b1, PHASE_ROTATE,    2'd1, 2'd0},
-    '{7'd29, 1'b0, PHASE_ROTATE,    2'd2, 2'd0},
-    '{7'd33, 1'b0, PHASE_ROTATE,    2'd0, 2'd1},
-    '{7'd33, 1'b1, PHASE_ROTATE,    2'd1, 2'd1},
-    '{7'd36, 1'b0, PHASE_TRANSFORM, 2'd1, 2'd0},
-    '{7'd36, 1'b1, PHASE_TRANSFORM, 2'd0, 2'd0},
-    '{7'd39, 1'b0, PHASE_ROTATE,    2'd2, 2'd1},
-    '{7'd39, 1'b1, PHASE_TRANSFORM, 2'd2, 2'd0},
-    '{7'd43, 1'b0, PHASE_ROTATE,    2'd0, 2'd2},
-    '{7'd43, 1'b1, PHASE_ROTATE,    2'd1, 2'd2},
-    '{7'd46, 1'b0, PHASE_TRANSFORM, 2'd1, 2'd1},
-    '{7'd46, 1'b1, PHASE_TRANSFORM, 2'd0, 2'd1},
-    '{7'd49, 1'b0, PHASE_ROTATE,    2'd2, 2'd2},
-    '{7'd49, 1'b1, PHASE_TRANSFORM, 2'd2, 2'd1},
-    '{7'd53, 1'b0, PHASE_ROTATE,    2'd0, 2'd3},
-    '{7'd53, 1'b1, PHASE_ROTATE,    2'd1, 2'd3},
-    '{7'd56, 1'b0, PHASE_TRANSFORM, 2'd1, 2'd2},
-    '{7'd56, 1'b1, PHASE_TRANSFORM, 2'd0, 2'd2},
-    '{7'd59, 1'b0, PHASE_ROTATE,    2'd2, 2'd3},
-    '{7'd59, 1'b1, PHASE_TRANSFORM, 2'd2, 2'd2},
-    '{7'd66, 1'b0, PHASE_TRANSFORM, 2'd1, 2'd3},
-    '{7'd66, 1'b1, PHASE_TRANSFORM, 2'd0, 2'd3},
-    '{7'd69, 1'b1, PHASE_TRANSFORM, 2'd2, 2'd3}
+    '{7'd31, 1'b0, PHASE_ROTATE,    2'd0, 2'd0},
+    '{7'd31, 1'b1, PHASE_ROTATE,    2'd1, 2'd0},
+    '{7'd34, 1'b0, PHASE_ROTATE,    2'd2, 2'd0},
+    '{7'd38, 1'b0, PHASE_ROTATE,    2'd0, 2'd1},
+    '{7'd38, 1'b1, PHASE_ROTATE,    2'd1, 2'd1},
+    '{7'd41, 1'b0, PHASE_TRANSFORM, 2'd1, 2'd0},
+    '{7'd41, 1'b1, PHASE_TRANSFORM, 2'd0, 2'd0},
+    '{7'd44, 1'b0, PHASE_ROTATE,    2'd2, 2'd1},
+    '{7'd44, 1'b1, PHASE_TRANSFORM, 2'd2, 2'd0},
+    '{7'd48, 1'b0, PHASE_ROTATE,    2'd0, 2'd2},
+    '{7'd48, 1'b1, PHASE_ROTATE,    2'd1, 2'd2},
+    '{7'd51, 1'b0, PHASE_TRANSFORM, 2'd1, 2'd1},
+    '{7'd51, 1'b1, PHASE_TRANSFORM, 2'd0, 2'd1},
+    '{7'd54, 1'b0, PHASE_ROTATE,    2'd2, 2'd2},
+    '{7'd54, 1'b1, PHASE_TRANSFORM, 2'd2, 2'd1},
+    '{7'd58, 1'b0, PHASE_ROTATE,    2'd0, 2'd3},
+    '{7'd58, 1'b1, PHASE_ROTATE,    2'd1, 2'd3},
+    '{7'd61, 1'b0, PHASE_TRANSFORM, 2'd1, 2'd2},
+    '{7'd61, 1'b1, PHASE_TRANSFORM, 2'd0, 2'd2},
+    '{7'd64, 1'b0, PHASE_ROTATE,    2'd2, 2'd3},
+    '{7'd64, 1'b1, PHASE_TRANSFORM, 2'd2, 2'd2},
+    '{7'd71, 1'b0, PHASE_TRANSFORM, 2'd1, 2'd3},
+    '{7'd71, 1'b1, PHASE_TRANSFORM, 2'd0, 2'd3},
+    '{7'd74, 1'b1, PHASE_TRANSFORM, 2'd2, 2'd3}
   };
 
-  localparam int CAMERA_TIME [4] = '{32, 42, 52, 62};
-  localparam int HOLD_TIME [4] = '{35, 45, 55, 65};
-  localparam int BEAT_TIME [4] = '{44, 54, 64, 74};
-  localparam int DONE_TIME = 77;
+  localparam int CAMERA_TIME [4] = '{37, 47, 57, 67};
+  localparam int HOLD_TIME [4] = '{40, 50, 60, 70};
+  localparam int BEAT_TIME [4] = '{49, 59, 69, 79};
+  localparam int DONE_TIME = 82;
 
   function automatic logic at(logic [6:0] now, int offset);
     return now == 7'(offset);
