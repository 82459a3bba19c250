module trk_booth_multiplier #(
  parameter int A_WIDTH       = 18,
  parameter bit A_SIGNED      = 1'b1,
  parameter int B_WIDTH       = 18,
  parameter bit B_SIGNED      = 1'b1,
  parameter int OUT_WIDTH     = 38,
  parameter int ADDENDS       = 0,
  parameter int ADDEND_WIDTH  = 8,
  parameter bit ADDEND_SIGNED = 1'b1,
  parameter int ADDEND_SHIFT  = 0,
  parameter bit REGISTERED    = 1'b1
) (
  input  logic                                                     clk,
  input  logic [A_WIDTH-1:0]                                       a,
  input  logic [B_WIDTH-1:0]                                       b,
  input  logic                                                     negate,
  input  logic [(ADDENDS > 0 ? ADDENDS : 1)-1:0][ADDEND_WIDTH-1:0] addend,
  output logic [OUT_WIDTH-1:0]                                     sum,
  output logic [OUT_WIDTH-1:0]                                     carry,
  output logic [OUT_WIDTH-1:0]                                     offset
);

  // Every row is kept non-negative by inverting its sign bit, so sum + carry is the exact
  // integer (+/-)a * b + addends + offset, with no wrap when OUT_WIDTH holds its largest value.
  // The user subtracts the constant offset where it adds the two rows, a cycle later when
  // REGISTERED is set.

  // radix-4 digits of b, an unsigned b gets a zero above its top bit
  localparam int B_EXTENDED = ((B_SIGNED ? B_WIDTH : B_WIDTH + 1) + 1) / 2 * 2;
  localparam int DIGITS     = B_EXTENDED / 2;
  localparam int MULTIPLE   = A_SIGNED ? A_WIDTH + 1 : A_WIDTH + 2;
  localparam int ROWS       = DIGITS + 1 + ADDENDS;

  function automatic logic [OUT_WIDTH-1:0] row_offset();
    logic [OUT_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total + (OUT_WIDTH'(1) << (MULTIPLE - 1 + 2 * digit));
    end
    if (ADDEND_SIGNED) begin
      for (int index = 0; index < ADDENDS; index++) begin
        total = total + (OUT_WIDTH'(1) << (ADDEND_WIDTH - 1 + ADDEND_SHIFT));
      end
    end
    return total;
  endfunction

  assign offset = row_offset();

  // bits of each row that can be set
  function automatic logic [ROWS-1:0][OUT_WIDTH-1:0] row_masks();
    logic [ROWS-1:0][OUT_WIDTH-1:0] masks;
    masks = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      masks[digit] = OUT_WIDTH'(((64'd1 << MULTIPLE) - 64'd1) << (2 * digit));
      masks[DIGITS][2*digit] = 1'b1;
    end
    for (int index = 0; index < ADDENDS; index++) begin
      masks[DIGITS+1+index] = OUT_WIDTH'(((64'd1 << ADDEND_WIDTH) - 64'd1) << ADDEND_SHIFT);
    end
    return masks;
  endfunction

  logic [B_EXTENDED:0]            b_bits;
  logic [MULTIPLE-1:0]            a_once;
  logic [MULTIPLE-1:0]            a_twice;
  logic [DIGITS-1:0]              negative;
  logic [OUT_WIDTH-1:0]           negative_row;
  logic [ROWS-1:0][OUT_WIDTH-1:0] rows;

  if (B_SIGNED) begin : b_signed
    assign b_bits = {B_EXTENDED'($signed(b)), 1'b0};
  end else begin : b_unsigned
    assign b_bits = {B_EXTENDED'(b), 1'b0};
  end

  if (A_SIGNED) begin : a_signed
    assign a_once = MULTIPLE'($signed(a));
  end else begin : a_unsigned
    assign a_once = MULTIPLE'(a);
  end

  assign a_twice = a_once << 1;

  // partial products
  for (genvar digit = 0; digit < DIGITS; digit++) begin : digits
    logic [2:0]          code;
    logic                one;
    logic                two;
    logic [MULTIPLE-1:0] magnitude;
    logic [MULTIPLE-1:0] value;

    assign code = b_bits[2*digit+2:2*digit];
    assign one = code[1] ^ code[0];
    assign two = (code == 3'b100) | (code == 3'b011);
    assign negative[digit] = (code[2] & ~(code[1] & code[0])) ^ negate;
    assign magnitude = ({MULTIPLE{one}} & a_once) | ({MULTIPLE{two}} & a_twice);
    assign value = magnitude ^ {MULTIPLE{negative[digit]}};
    assign rows[digit] = OUT_WIDTH'({~value[MULTIPLE-1], value[MULTIPLE-2:0]}) << (2 * digit);
  end

  always_comb begin
    negative_row = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negative_row[2*digit] = negative[digit];
    end
  end

  assign rows[DIGITS] = negative_row;

  for (genvar index = 0; index < ADDENDS; index++) begin : addends
    if (ADDEND_SIGNED) begin : biased
      assign rows[DIGITS+1+index] = OUT_WIDTH'({~addend[index][ADDEND_WIDTH-1], addend[index][ADDEND_WIDTH-2:0]})
                                  << ADDEND_SHIFT;
    end else begin : plain
      assign rows[DIGITS+1+index] = OUT_WIDTH'(addend[index]) << ADDEND_SHIFT;
    end
  end

  // reduction to two rows
  trk_csa_tree #(
    .ROWS       (ROWS),
    .WIDTH      (OUT_WIDTH),
    .ROW_MASKS  (row_masks()),
    .REGISTERED (REGISTERED)
  ) u_tree (
    .clk   (clk),
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
