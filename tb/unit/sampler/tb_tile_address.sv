module tb_tile_address;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [95:0]     intrinsics;
  logic            valid_in;
  logic            level_in;
  logic            negative_x;
  logic            negative_y;
  logic [17:0]     quotient_x;
  logic [17:0]     quotient_y;
  logic            valid_out;
  logic            level_out;
  logic            visible_out;
  logic [17:0]     column_fine;
  logic [17:0]     line_fine;
  logic [91:0]     payload_out;
  logic            sample_valid;
  logic [5:0]      bank_used;
  logic [5:0][7:0] bank_address;
  logic [3:0][5:0] texel_bank;
  logic [3:0][3:0] texel_byte;
  logic [3:0]      weight_x;
  logic [3:0]      weight_y;

  trk_project u_project (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .advance     (1'b1),
    .intrinsics  (intrinsics),
    .valid_in    (valid_in),
    .level_in    (level_in),
    .visible_in  (1'b1),
    .negative_x  (negative_x),
    .negative_y  (negative_y),
    .quotient_x  (quotient_x),
    .quotient_y  (quotient_y),
    .payload_in  ('0),
    .valid_out   (valid_out),
    .level_out   (level_out),
    .visible_out (visible_out),
    .column_fine (column_fine),
    .line_fine   (line_fine),
    .payload_out (payload_out)
  );

  trk_tile_address u_dut (
    .visible      (visible_out),
    .level        (level_out),
    .column_fine  (column_fine),
    .line_fine    (line_fine),
    .sample_valid (sample_valid),
    .bank_used    (bank_used),
    .bank_address (bank_address),
    .texel_bank   (texel_bank),
    .texel_byte   (texel_byte),
    .weight_x     (weight_x),
    .weight_y     (weight_y)
  );

  typedef struct {
    logic [95:0]     intrinsics;
    logic            level;
    logic            negative_x;
    logic            negative_y;
    logic [17:0]     quotient_x;
    logic [17:0]     quotient_y;
    logic [17:0]     column;
    logic [17:0]     line;
    logic            valid;
    logic [3:0][2:0] bank;
    logic [3:0][7:0] address;
    logic [3:0][3:0] offset;
    logic [3:0]      weight_x;
    logic [3:0]      weight_y;
  } vector_t;

  vector_t vectors [$];
  vector_t waiting [$];
  int      errors = 0;
  int      checked = 0;
  int      valid_count = 0;

  initial begin
    string      path;
    int         file;
    vector_t    item;
    logic [2:0] bank0, bank1, bank2, bank3;
    logic [7:0] address0, address1, address2, address3;
    logic [3:0] offset0, offset1, offset2, offset3;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                   item.intrinsics, item.level, item.negative_x, item.negative_y, item.quotient_x,
                   item.quotient_y, item.column, item.line, item.valid, bank0, bank1, bank2, bank3,
                   address0, address1, address2, address3, offset0, offset1, offset2, offset3,
                   item.weight_x, item.weight_y) == 23) begin
      item.bank    = {bank3, bank2, bank1, bank0};
      item.address = {address3, address2, address1, address0};
      item.offset  = {offset3, offset2, offset1, offset0};
      vectors.push_back(item);
    end
    $fclose(file);
    if (vectors.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  end

  // the intrinsics must stay put while a pixel is in the pipeline
  initial begin
    int next;

    valid_in = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    next = 0;
    while (next < vectors.size()) begin
      @(negedge clk);
      valid_in = 1'b0;
      if ($urandom % 8 != 0 && (waiting.size() == 0 || vectors[next].intrinsics == intrinsics)) begin
        intrinsics = vectors[next].intrinsics;
        level_in   = vectors[next].level;
        negative_x = vectors[next].negative_x;
        negative_y = vectors[next].negative_y;
        quotient_x = vectors[next].quotient_x;
        quotient_y = vectors[next].quotient_y;
        valid_in   = 1'b1;
        waiting.push_back(vectors[next]);
        next++;
      end
    end
    @(negedge clk);
    valid_in = 1'b0;
    repeat (10) @(posedge clk);
    if (waiting.size() != 0 || checked != vectors.size()) begin
      errors++;
      $display("%0d of %0d vectors checked", checked, vectors.size());
    end
    $display("tile address: %0d vectors checked, %0d in the map, %0d errors", checked, valid_count,
             errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("tile address test failed");
    end
    $finish;
  end

  always @(posedge clk) begin
    if (rst_n && valid_out) begin
      vector_t item;
      logic    wrong;
      logic [5:0] used;

      item = waiting.pop_front();
      wrong = column_fine !== item.column || line_fine !== item.line || sample_valid !== item.valid;
      used = '0;
      if (item.valid) begin
        for (int texel = 0; texel < 4; texel++) begin
          used |= 6'b000001 << item.bank[texel];
          if (texel_bank[texel] !== 6'b000001 << item.bank[texel]
              || bank_address[item.bank[texel]] !== item.address[texel]
              || texel_byte[texel] !== item.offset[texel]) begin
            wrong = 1'b1;
          end
        end
        if (bank_used !== used || weight_x !== item.weight_x || weight_y !== item.weight_y) begin
          wrong = 1'b1;
        end
      end else if (bank_used !== 6'b000000) begin
        wrong = 1'b1;
      end
      if (wrong) begin
        errors++;
        if (errors <= 10) begin
          $display("q %h %h level %b: uf %h vf %h valid %b banks %h used %b, expected %h %h %b",
                   item.quotient_x, item.quotient_y, item.level, column_fine, line_fine,
                   sample_valid, texel_bank, bank_used, item.column, item.line, item.valid);
        end
      end
      valid_count += item.valid;
      checked++;
    end
  end

endmodule
