module trk_mac_array
  import trk_arith_pkg::*;
#(
  parameter int PROGRAMS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  issue_t      [PROGRAMS-1:0][7:0]       issues,
  input  logic signed [SOURCES-1:0][18:0]       sources,
  input  logic signed [5:0][38:0]               ring_heads,
  input  logic signed [2:0][17:0]               translation,
  input  logic signed [2:0][15:0]               camera_translation,
  input  logic signed [7:0][39:0]               addends,
  output logic signed [7:0][39:0]               sums,
  output logic signed [7:0][39:0]               accumulators,
  output logic        [7:0]                     result_valid,
  output logic signed [7:0][17:0]               results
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
    if (unit == 7) begin
      mask[EXT_T1] = 1'b1;
      mask[EXT_TB0] = 1'b1;
      mask[EXT_TB2] = 1'b1;
    end
    return mask;
  endfunction

  for (genvar m = 0; m < 8; m++) begin : g_unit
    localparam int B_WIDTH = (m == 5 || m == 7) ? 19 : 18;

    logic                              issuing;
    logic [SOURCES-1:0]                a_enable;
    logic [SOURCES-1:0]                b_enable;
    logic signed [17:0]                operand_a;
    logic signed [B_WIDTH-1:0]         operand_b;
    issue_t                            merged;
    logic signed [EXT_COUNT-1:0][39:0] externals;

    // selects of every program, decoded before they are merged so that unused inputs drop out
    always_comb begin
      issuing = 1'b0;
      a_enable = '0;
      b_enable = '0;
      merged = ISSUE_IDLE;
      for (int p = 0; p < PROGRAMS; p++) begin
        issuing |= issues[p][m].valid;
        for (int s = 1; s < SOURCES; s++) begin
          a_enable[s] |= issues[p][m].valid && issues[p][m].a == source_t'(s);
          b_enable[s] |= issues[p][m].valid && issues[p][m].b == source_t'(s);
        end
        if (issues[p][m].valid) begin
          merged.base = base_t'(merged.base | issues[p][m].base);
          merged.external = external_t'(merged.external | issues[p][m].external);
          merged.negate |= issues[p][m].negate;
          merged.quadruple |= issues[p][m].quadruple;
          merged.shift = shift_t'(merged.shift | issues[p][m].shift);
        end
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
      .base         (merged.base),
      .external     (merged.external),
      .negate       (merged.negate),
      .quadruple    (merged.quadruple),
      .shift        (merged.shift),
      .externals    (externals),
      .addend       (addends[m]),
      .sum          (sums[m]),
      .accumulator  (accumulators[m]),
      .result_valid (result_valid[m]),
      .result       (results[m])
    );
  end

endmodule
