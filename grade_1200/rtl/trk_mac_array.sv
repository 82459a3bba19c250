module trk_mac_array
  import trk_arith_pkg::*;
#(
  parameter int PROGRAMS = 4
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  issue_t      [PROGRAMS-1:0][7:0]               next_issues,
  input  logic        [PROGRAMS-1:0][7:0][SOURCES-1:0]  a_selects,
  input  logic        [PROGRAMS-1:0][7:0][SOURCES-1:0]  b_selects,
  input  logic signed [SOURCES-1:0][18:0]               sources,
  input  logic signed [5:0][38:0]                       ring_heads,
  input  logic signed [2:0][17:0]                       translation,
  input  logic signed [2:0][15:0]                       camera_translation,
  input  logic signed [7:0][39:0]                       addends,
  output logic signed [7:0][39:0]                       sums,
  output logic signed [7:0][39:0]                       accumulators,
  output logic        [7:0]                             result_valid,
  output logic signed [7:0][17:0]                       results
);

  // rings whose heads units 3 to 5 add to during the keyframe switch, and the external addends
  // that each unit takes
  localparam int RING_LOW [8] = '{0, 0, 0, 0, 1, 2, 0, 0};
  localparam int RING_HIGH [8] = '{0, 0, 0, 5, 4, 3, 0, 0};

  function automatic logic [EXT_COUNT-1:0] externals_of(int unit);
    logic [EXT_COUNT-1:0] mask;
    mask = '0;
    if (unit >= 3 && unit <= 5) begin
      mask[EXT_RING_LOW] = 1'b1;
      mask[EXT_RING_HIGH] = 1'b1;
    end
    if (unit == 3) begin
      mask[EXT_T0] = 1'b1;
      mask[EXT_T2] = 1'b1;
      mask[EXT_TB1] = 1'b1;
    end
    if (unit == 6) begin
      mask[EXT_SQUARE] = 1'b1;
    end
    if (unit == 7) begin
      mask[EXT_T1] = 1'b1;
      mask[EXT_TB0] = 1'b1;
      mask[EXT_TB2] = 1'b1;
    end
    return mask;
  endfunction

  for (genvar m = 0; m < 8; m++) begin : g_unit
    localparam int B_WIDTH = (m == 5 || m == 7) ? 19 : 18;

    issue_t                            merged;
    logic                              issuing;
    base_t                             base;
    external_t                         external;
    logic                              negate;
    logic                              quadruple;
    shift_t                            shift;
    logic [SOURCES-1:0]                a_enable;
    logic [SOURCES-1:0]                b_enable;
    logic signed [17:0]                operand_a;
    logic signed [B_WIDTH-1:0]         operand_b;
    logic signed [EXT_COUNT-1:0][39:0] externals;

    // The programs give the issues of the next cycle, which are merged and registered here, and
    // the operand selects of the next cycle, which each program registers for the sources that it
    // can give this unit.
    always_comb begin
      merged = ISSUE_IDLE;
      for (int p = 0; p < PROGRAMS; p++) begin
        if (next_issues[p][m].valid) begin
          merged.valid = 1'b1;
          merged.base = base_t'(merged.base | next_issues[p][m].base);
          merged.external = external_t'(merged.external | next_issues[p][m].external);
          merged.negate |= next_issues[p][m].negate;
          merged.quadruple |= next_issues[p][m].quadruple;
          merged.shift = shift_t'(merged.shift | next_issues[p][m].shift);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issuing <= 1'b0;
      end else begin
        issuing <= merged.valid;
      end
    end

    always_ff @(posedge clk) begin
      base <= merged.base;
      external <= merged.external;
      negate <= merged.negate;
      quadruple <= merged.quadruple;
      shift <= merged.shift;
    end

    always_comb begin
      a_enable = '0;
      b_enable = '0;
      for (int p = 0; p < PROGRAMS; p++) begin
        a_enable |= a_selects[p][m];
        b_enable |= b_selects[p][m];
      end
    end

    // operand multiplexers
    always_comb begin
      operand_a = '0;
      operand_b = '0;
      for (int s = 1; s < SOURCES; s++) begin
        if (a_enable[s]) begin
          operand_a |= sources[s][17:0];
        end
        if (b_enable[s]) begin
          operand_b |= sources[s][B_WIDTH-1:0];
        end
      end
    end

    always_comb begin
      externals = '0;
      externals[EXT_RING_LOW] = 40'($signed(ring_heads[RING_LOW[m]]));
      externals[EXT_RING_HIGH] = 40'($signed(ring_heads[RING_HIGH[m]]));
      for (int i = 0; i < 3; i++) begin
        externals[EXT_T0 + i] = 40'($signed(translation[i])) <<< 16;
        externals[EXT_TB0 + i] = 40'($signed(camera_translation[i])) <<< 16;
      end
      externals[EXT_SQUARE] = 40'sh1_0000_0000;
    end

    trk_mac #(
      .B_WIDTH   (B_WIDTH),
      .EXTERNALS (externals_of(m))
    ) u_mac (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .issuing      (issuing),
      .operand_a    (operand_a),
      .operand_b    (operand_b),
      .base         (base),
      .external     (external),
      .negate       (negate),
      .quadruple    (quadruple),
      .shift        (shift),
      .externals    (externals),
      .addend       (addends[m]),
      .sum          (sums[m]),
      .accumulator  (accumulators[m]),
      .result_valid (result_valid[m]),
      .result       (results[m])
    );
  end

endmodule
