module tb_divider;

  parameter bit HOLD = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        advance;
  logic        valid_in;
  logic [40:0] point_x;
  logic [40:0] point_y;
  logic [40:0] point_z;
  logic [91:0] payload_in;
  logic        valid_out;
  logic        level_out;
  logic        visible;
  logic        negative_x;
  logic        negative_y;
  logic [17:0] quotient_x;
  logic [17:0] quotient_y;
  logic [91:0] payload_out;

  trk_divider #(
    .HOLD (HOLD)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .advance     (advance),
    .valid_in    (valid_in),
    .level_in    (payload_in[0]),
    .point_x     (point_x),
    .point_y     (point_y),
    .point_z     (point_z),
    .payload_in  (payload_in),
    .valid_out   (valid_out),
    .level_out   (level_out),
    .visible     (visible),
    .negative_x  (negative_x),
    .negative_y  (negative_y),
    .quotient_x  (quotient_x),
    .quotient_y  (quotient_y),
    .payload_out (payload_out)
  );

  typedef struct {
    logic [40:0] x;
    logic [40:0] y;
    logic [40:0] z;
    logic        visible;
    logic        negative_x;
    logic        negative_y;
    logic [17:0] quotient_x;
    logic [17:0] quotient_y;
    logic [91:0] tag;
  } vector_t;

  vector_t vectors [$];
  vector_t waiting [$];
  int      errors = 0;
  int      checked = 0;
  int      seen_visible = 0;

  initial begin
    string   path;
    int      file;
    vector_t item;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h %h", item.x, item.y, item.z, item.visible,
                   item.negative_x, item.negative_y, item.quotient_x, item.quotient_y) == 8) begin
      item.tag = {$urandom, $urandom, $urandom};
      vectors.push_back(item);
    end
    $fclose(file);
    if (vectors.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  end

  initial begin
    int next;

    advance  = 1'b1;
    valid_in = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    next = 0;
    while (next < vectors.size()) begin
      @(negedge clk);
      advance  = HOLD ? ($urandom % 4 != 0) : 1'b1;
      valid_in = 1'b0;
      if (advance && ($urandom % 8 != 0)) begin
        point_x    = vectors[next].x;
        point_y    = vectors[next].y;
        point_z    = vectors[next].z;
        payload_in = vectors[next].tag;
        valid_in   = 1'b1;
        waiting.push_back(vectors[next]);
        next++;
      end
    end
    @(negedge clk);
    valid_in = 1'b0;
    advance  = 1'b1;
    repeat (20) @(posedge clk);
    if (waiting.size() != 0 || checked != vectors.size()) begin
      errors++;
      $display("%0d of %0d vectors checked", checked, vectors.size());
    end
    $display("divider: %0d vectors checked, %0d visible, %0d errors", checked, seen_visible, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("divider test failed");
    end
    $finish;
  end

  // the sign of a zero quotient does not matter
  always @(posedge clk) begin
    if (rst_n && valid_out && advance) begin
      vector_t item;
      item = waiting.pop_front();
      if (visible !== item.visible || payload_out !== item.tag || level_out !== item.tag[0]
          || (item.visible && (quotient_x !== item.quotient_x || quotient_y !== item.quotient_y
                               || (item.quotient_x != 0 && negative_x !== item.negative_x)
                               || (item.quotient_y != 0 && negative_y !== item.negative_y)))) begin
        errors++;
        if (errors <= 10) begin
          $display("X %h Y %h Z %h: visible %b q %h %h, expected %b %h %h", item.x, item.y, item.z,
                   visible, quotient_x, quotient_y, item.visible, item.quotient_x, item.quotient_y);
        end
      end
      seen_visible += item.visible;
      checked++;
    end
  end

endmodule
