module tb_multiplier;

  // the seven forms in the sampler: each row pair must add up, less the offset, to the exact
  // product and addend, and never carry out of its width
  localparam int FORMS = 7;

  typedef struct {
    int A_WIDTH;
    bit A_SIGNED;
    int B_WIDTH;
    bit B_SIGNED;
    int OUT_WIDTH;
    int ADDEND_WIDTH;
    bit ADDEND_SIGNED;
    int ADDEND_SHIFT;
    int ADDEND_LIMIT;
  } form_t;

  logic [63:0]  a [FORMS];
  logic [63:0]  b [FORMS];
  logic [63:0]  addend [FORMS];
  logic         negate;
  logic [63:0]  sum [FORMS];
  logic [63:0]  carry [FORMS];
  logic [63:0]  offset [FORMS];

  // normalization, depth, first and second rotation, projection, gradient term, cost
  trk_booth_multiplier #(
    .REGISTERED (1'b0),
    .A_WIDTH    (16),
    .A_SIGNED   (1'b0),
    .B_WIDTH    (17),
    .B_SIGNED   (1'b1),
    .OUT_WIDTH  (34)
  ) u_normal (
    .clk    (1'b0),
    .a      (a[0][15:0]),
    .b      (b[0][16:0]),
    .negate (1'b0),
    .addend ('0),
    .sum    (sum[0][33:0]),
    .carry  (carry[0][33:0]),
    .offset (offset[0][33:0])
  );

  trk_booth_multiplier #(
    .REGISTERED   (1'b0),
    .A_WIDTH      (18),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b0),
    .OUT_WIDTH    (35),
    .ADDENDS      (1),
    .ADDEND_WIDTH (18),
    .ADDEND_SHIFT (10)
  ) u_depth (
    .clk    (1'b0),
    .a      (a[1][17:0]),
    .b      (b[1][15:0]),
    .negate (1'b0),
    .addend (addend[1][17:0]),
    .sum    (sum[1][34:0]),
    .carry  (carry[1][34:0]),
    .offset (offset[1][34:0])
  );

  trk_booth_multiplier #(
    .REGISTERED   (1'b0),
    .A_WIDTH      (18),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (18),
    .B_SIGNED     (1'b1),
    .OUT_WIDTH    (41),
    .ADDENDS      (1),
    .ADDEND_WIDTH (35),
    .ADDEND_SHIFT (6)
  ) u_first (
    .clk    (1'b0),
    .a      (a[2][17:0]),
    .b      (b[2][17:0]),
    .negate (1'b0),
    .addend (addend[2][34:0]),
    .sum    (sum[2][40:0]),
    .carry  (carry[2][40:0]),
    .offset (offset[2][40:0])
  );

  trk_booth_multiplier #(
    .REGISTERED (1'b0),
    .A_WIDTH    (18),
    .A_SIGNED   (1'b1),
    .B_WIDTH    (18),
    .B_SIGNED   (1'b1),
    .OUT_WIDTH  (36)
  ) u_second (
    .clk    (1'b0),
    .a      (a[3][17:0]),
    .b      (b[3][17:0]),
    .negate (1'b0),
    .addend ('0),
    .sum    (sum[3][35:0]),
    .carry  (carry[3][35:0]),
    .offset (offset[3][35:0])
  );

  trk_booth_multiplier #(
    .REGISTERED    (1'b0),
    .A_WIDTH       (16),
    .A_SIGNED      (1'b0),
    .B_WIDTH       (18),
    .B_SIGNED      (1'b0),
    .OUT_WIDTH     (36),
    .ADDENDS       (1),
    .ADDEND_WIDTH  (16),
    .ADDEND_SIGNED (1'b0),
    .ADDEND_SHIFT  (16)
  ) u_project (
    .clk    (1'b0),
    .a      (a[4][15:0]),
    .b      (b[4][17:0]),
    .negate (negate),
    .addend (addend[4][15:0]),
    .sum    (sum[4][35:0]),
    .carry  (carry[4][35:0]),
    .offset (offset[4][35:0])
  );

  trk_booth_multiplier #(
    .REGISTERED (1'b0),
    .A_WIDTH    (17),
    .A_SIGNED   (1'b1),
    .B_WIDTH    (14),
    .B_SIGNED   (1'b1),
    .OUT_WIDTH  (31)
  ) u_term (
    .clk    (1'b0),
    .a      (a[5][16:0]),
    .b      (b[5][13:0]),
    .negate (1'b0),
    .addend ('0),
    .sum    (sum[5][30:0]),
    .carry  (carry[5][30:0]),
    .offset (offset[5][30:0])
  );

  trk_booth_multiplier #(
    .REGISTERED (1'b0),
    .A_WIDTH    (17),
    .A_SIGNED   (1'b1),
    .B_WIDTH    (17),
    .B_SIGNED   (1'b1),
    .OUT_WIDTH  (34)
  ) u_cost (
    .clk    (1'b0),
    .a      (a[6][16:0]),
    .b      (b[6][16:0]),
    .negate (1'b0),
    .addend ('0),
    .sum    (sum[6][33:0]),
    .carry  (carry[6][33:0]),
    .offset (offset[6][33:0])
  );

  // A, signed A, B, signed B, rows, addend width, signed addend, its shift, bits of its range
  form_t forms [FORMS] = '{
    '{16, 1'b0, 17, 1'b1, 34, 0, 1'b0, 0, 0},
    '{18, 1'b1, 16, 1'b0, 35, 18, 1'b1, 10, 18},
    '{18, 1'b1, 18, 1'b1, 41, 35, 1'b1, 6, 33},
    '{18, 1'b1, 18, 1'b1, 36, 0, 1'b0, 0, 0},
    '{16, 1'b0, 18, 1'b0, 36, 16, 1'b0, 16, 16},
    '{17, 1'b1, 14, 1'b1, 31, 0, 1'b0, 0, 0},
    '{17, 1'b1, 17, 1'b1, 34, 0, 1'b0, 0, 0}
  };

  function automatic longint field(logic [63:0] value, int width, bit is_signed);
    logic [63:0] masked;
    masked = value & ((64'd1 << width) - 1);
    if (is_signed && masked[width-1]) begin
      return longint'(masked) - (longint'(1) << width);
    end
    return longint'(masked);
  endfunction

  // an operand: random, or one of the extremes of its field
  function automatic logic [63:0] operand(int width, int pick);
    case (pick)
      0: return '0;
      1: return (64'd1 << width) - 1;
      2: return 64'd1 << (width - 1);
      3: return (64'd1 << (width - 1)) - 1;
      4: return 64'd1;
      default: return {$urandom, $urandom};
    endcase
  endfunction

  int errors = 0;
  int checked = 0;

  initial begin
    for (int trial = 0; trial < 20000; trial++) begin
      negate = $urandom;
      for (int form = 0; form < FORMS; form++) begin
        a[form] = operand(forms[form].A_WIDTH, trial < 64 ? trial % 8 : 8);
        b[form] = operand(forms[form].B_WIDTH, trial < 64 ? trial / 8 : 8);
        addend[form] = '0;
        if (forms[form].ADDEND_WIDTH > 0) begin
          addend[form] = {$urandom, $urandom} & ((64'd1 << forms[form].ADDEND_LIMIT) - 1);
          if (forms[form].ADDEND_SIGNED && $urandom % 2) begin
            addend[form] = -addend[form];
          end
        end
      end
      #1;
      for (int form = 0; form < FORMS; form++) begin
        longint expected;
        longint total;
        int     width;

        width = forms[form].OUT_WIDTH;
        expected = field(a[form], forms[form].A_WIDTH, forms[form].A_SIGNED)
                 * field(b[form], forms[form].B_WIDTH, forms[form].B_SIGNED);
        if (form == 4 && negate) begin
          expected = -expected;
        end
        if (forms[form].ADDEND_WIDTH > 0) begin
          expected += field(addend[form], forms[form].ADDEND_WIDTH, forms[form].ADDEND_SIGNED)
                      <<< forms[form].ADDEND_SHIFT;
        end
        total = field(sum[form], width, 1'b0) + field(carry[form], width, 1'b0);
        if (total >= (longint'(1) << width) || total - field(offset[form], width, 1'b0) != expected) begin
          errors++;
          if (errors <= 10) begin
            $display("form %0d: a %h b %h addend %h negate %b gives %0d, expected %0d", form, a[form],
                     b[form], addend[form], negate, total - field(offset[form], width, 1'b0), expected);
          end
        end
        checked++;
      end
    end
    $display("multiplier: %0d products checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("multiplier test failed");
    end
    $finish;
  end

endmodule
