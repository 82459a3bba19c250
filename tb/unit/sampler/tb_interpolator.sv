module tb_interpolator;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [15:0]     huber;
  logic            valid_in;
  logic            sample_valid_in;
  logic [3:0][7:0] texel;
  logic [3:0]      weight_x;
  logic [3:0]      weight_y;
  logic [91:0]     payload_in;
  logic            valid_out;
  logic            sample_valid_out;
  logic [16:0]     psi;
  logic [16:0]     residual;
  logic [83:0]     jacobian;

  trk_interpolator u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .huber            (huber),
    .valid_in         (valid_in),
    .sample_valid_in  (sample_valid_in),
    .texel            (texel),
    .weight_x         (weight_x),
    .weight_y         (weight_y),
    .payload_in       (payload_in),
    .valid_out        (valid_out),
    .sample_valid_out (sample_valid_out),
    .psi              (psi),
    .residual         (residual),
    .jacobian         (jacobian)
  );

  typedef struct {
    logic [3:0][7:0] texel;
    logic [3:0]      weight_x;
    logic [3:0]      weight_y;
    logic [7:0]      reference;
    logic [15:0]     huber;
    logic [16:0]     psi;
    logic [16:0]     residual;
    logic [83:0]     jacobian;
    logic            sample_valid;
  } vector_t;

  vector_t vectors [$];
  vector_t waiting [$];
  int      errors = 0;
  int      checked = 0;
  int      clamped = 0;

  initial begin
    string      path;
    int         file;
    vector_t    item;
    logic [7:0] texel0, texel1, texel2, texel3;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h", texel0, texel1, texel2, texel3, item.weight_x, item.weight_y, item.reference, item.huber, item.psi,
                   item.residual) == 10) begin
      item.texel = {texel3, texel2, texel1, texel0};
      item.jacobian = {$urandom, $urandom, $urandom};
      item.sample_valid = 1'b1;
      vectors.push_back(item);
      // the same pixel as an invalid sample must come out as zeros
      if ($urandom % 16 == 0) begin
        item.sample_valid = 1'b0;
        vectors.push_back(item);
      end
    end
    $fclose(file);
    if (vectors.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  end

  // HUBER must stay put while a pixel is in the pipeline
  initial begin
    int next;

    valid_in = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    next = 0;
    while (next < vectors.size()) begin
      @(negedge clk);
      valid_in = 1'b0;
      if ($urandom % 8 != 0 && (waiting.size() == 0 || vectors[next].huber == huber)) begin
        texel           = vectors[next].texel;
        weight_x        = vectors[next].weight_x;
        weight_y        = vectors[next].weight_y;
        huber           = vectors[next].huber;
        payload_in      = {vectors[next].reference, vectors[next].jacobian};
        sample_valid_in = vectors[next].sample_valid;
        valid_in        = 1'b1;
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
    $display("interpolator: %0d vectors checked, %0d clamped, %0d errors", checked, clamped, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("interpolator test failed");
    end
    $finish;
  end

  always @(posedge clk) begin
    if (rst_n && valid_out) begin
      vector_t item;
      logic    wrong;

      item = waiting.pop_front();
      if (item.sample_valid) begin
        wrong = !sample_valid_out || psi !== item.psi || residual !== item.residual
             || jacobian !== item.jacobian;
        clamped += psi != residual;
      end else begin
        wrong = sample_valid_out !== 1'b0 || psi !== '0 || residual !== '0 || jacobian !== '0;
      end
      if (wrong) begin
        errors++;
        if (errors <= 10) begin
          $display("texels %h a %h b %h ref %h huber %h: psi %h r %h, expected %h %h", item.texel,
                   item.weight_x, item.weight_y, item.reference, item.huber, psi, residual,
                   item.psi, item.residual);
        end
      end
      checked++;
    end
  end

endmodule
