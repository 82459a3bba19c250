module trk_mac_multiplier #(
  parameter int A_WIDTH   = 18,
  parameter int DIGITS    = 9,
  parameter int OUT_WIDTH = 40
) (
  input  logic [1:0][A_WIDTH-1:0] a,
  input  logic [1:0][DIGITS-1:0]  one,
  input  logic [1:0][DIGITS-1:0]  two,
  input  logic [1:0][DIGITS-1:0]  negative,
  output logic [OUT_WIDTH-1:0]    sum,
  output logic [OUT_WIDTH-1:0]    carry
);

  // Partial products of a signed a and radix-4 digits recoded ahead. Every row is kept
  // non-negative by inverting its sign bit, and a constant row takes the bias of those bits off
  // again, so that sum + carry is the signed product modulo 2^OUT_WIDTH. The operands come in two
  // equal copies, a for the low and the high digits and each digit for the low and the high half
  // of its row, so that no register drives more than about ten inputs.
  localparam int MULTIPLE = A_WIDTH + 1;
  localparam int ROWS     = DIGITS + 2;

  function automatic logic [OUT_WIDTH-1:0] bias();
    logic [OUT_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total + (OUT_WIDTH'(1) << (MULTIPLE - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [OUT_WIDTH-1:0] CORRECTION = OUT_WIDTH'(0) - bias();

  // bits of each row that can be set
  function automatic logic [ROWS-1:0][OUT_WIDTH-1:0] row_masks();
    logic [ROWS-1:0][OUT_WIDTH-1:0] masks;
    masks = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      masks[digit] = OUT_WIDTH'(((64'd1 << MULTIPLE) - 64'd1) << (2 * digit));
      masks[DIGITS][2*digit] = 1'b1;
    end
    masks[DIGITS+1] = CORRECTION;
    return masks;
  endfunction

  localparam int LOW_HALF = MULTIPLE / 2;

  logic [1:0][MULTIPLE-1:0]       a_once;
  logic [1:0][MULTIPLE-1:0]       a_twice;
  logic [OUT_WIDTH-1:0]           negative_row;
  logic [ROWS-1:0][OUT_WIDTH-1:0] rows;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    assign a_once[copy] = MULTIPLE'($signed(a[copy]));
    assign a_twice[copy] = a_once[copy] << 1;
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    localparam int A_COPY = digit < DIGITS / 2 ? 0 : 1;

    logic [MULTIPLE-1:0] magnitude;
    logic [MULTIPLE-1:0] value;

    for (genvar index = 0; index < MULTIPLE; index++) begin : g_bit
      localparam int HALF = index < LOW_HALF ? 0 : 1;

      assign magnitude[index] = (one[HALF][digit] && a_once[A_COPY][index])
                                || (two[HALF][digit] && a_twice[A_COPY][index]);
      assign value[index] = magnitude[index] ^ negative[HALF][digit];
    end

    assign rows[digit] = OUT_WIDTH'({~value[MULTIPLE-1], value[MULTIPLE-2:0]}) << (2 * digit);
  end

  always_comb begin
    negative_row = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negative_row[2*digit] = negative[0][digit];
    end
  end

  assign rows[DIGITS] = negative_row;
  assign rows[DIGITS+1] = CORRECTION;

  // reduction to two rows
  trk_mac_tree #(
    .ROWS      (ROWS),
    .WIDTH     (OUT_WIDTH),
    .ROW_MASKS (row_masks())
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
