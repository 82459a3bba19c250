module trk_mac_tree #(
  parameter int                          ROWS      = 3,
  parameter int                          WIDTH     = 8,
  parameter logic [ROWS-1:0][WIDTH-1:0]  ROW_MASKS = '1
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  // rows left after some levels of 3:2 compression
  function automatic int rows_after(int total, int levels);
    int left;
    left = total;
    for (int level = 0; level < levels; level++) begin
      left = (left / 3) * 2 + left % 3;
    end
    return left;
  endfunction

  function automatic int level_count(int total);
    int left;
    int levels;
    left = total;
    levels = 0;
    while (left > 2) begin
      left = (left / 3) * 2 + left % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // bits that can be set in the two final rows, from the bits that can be set in the inputs
  function automatic logic [WIDTH-1:0] live_bits(bit carry_row);
    logic [WIDTH-1:0] masks [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    int               left;
    int               groups;
    for (int row = 0; row < ROWS; row++) begin
      masks[row] = ROW_MASKS[row];
    end
    left = ROWS;
    while (left > 2) begin
      groups = left / 3;
      for (int group = 0; group < groups; group++) begin
        next[2*group]   = masks[3*group] | masks[3*group+1] | masks[3*group+2];
        next[2*group+1] = ((masks[3*group] & masks[3*group+1]) | (masks[3*group] & masks[3*group+2])
                         | (masks[3*group+1] & masks[3*group+2])) << 1;
      end
      for (int row = 0; row < left % 3; row++) begin
        next[2*groups+row] = masks[3*groups+row];
      end
      left = 2 * groups + left % 3;
      for (int row = 0; row < left; row++) begin
        masks[row] = next[row];
      end
    end
    if (carry_row) begin
      return left > 1 ? masks[1] : '0;
    end
    return masks[0];
  endfunction

  localparam logic [WIDTH-1:0] SUM_LIVE   = live_bits(1'b0);
  localparam logic [WIDTH-1:0] CARRY_LIVE = live_bits(1'b1);

  for (genvar level = 0; level <= LEVELS; level++) begin : levels
    localparam int COUNT = rows_after(ROWS, level);

    logic [WIDTH-1:0] partial [COUNT];

    if (level == 0) begin : inputs
      for (genvar row = 0; row < ROWS; row++) begin : copy
        assign partial[row] = rows[row] & ROW_MASKS[row];
      end
    end else begin : compress
      localparam int ABOVE  = rows_after(ROWS, level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adders
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = levels[level-1].partial[3*group];
        assign y = levels[level-1].partial[3*group+1];
        assign z = levels[level-1].partial[3*group+2];
        assign partial[2*group]   = x ^ y ^ z;
        assign partial[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar row = 0; row < ABOVE % 3; row++) begin : pass
        assign partial[2*GROUPS+row] = levels[level-1].partial[3*GROUPS+row];
      end
    end
  end

  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  assign tree_sum = levels[LEVELS].partial[0];

  if (rows_after(ROWS, LEVELS) > 1) begin : two_rows
    assign tree_carry = levels[LEVELS].partial[1];
  end else begin : one_row
    assign tree_carry = '0;
  end

  // bits that are always zero are tied off
  assign sum = SUM_LIVE & tree_sum;
  assign carry = CARRY_LIVE & tree_carry;

endmodule
