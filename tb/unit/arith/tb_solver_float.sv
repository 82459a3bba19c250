module tb_solver_float;

  import trk_arith_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic               start;
  float_operation_t   operation;
  logic signed [39:0] number;
  solver_float_t      x;
  solver_float_t      y;
  logic               done;
  solver_float_t      result;

  trk_solver_float u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .operation (operation),
    .number    (number),
    .x         (x),
    .y         (y),
    .done      (done),
    .result    (result)
  );

  typedef struct {
    logic [3:0]    operation;
    logic [39:0]   number;
    solver_float_t x;
    solver_float_t y;
    solver_float_t expected;
  } vector_t;

  vector_t vectors [$];
  int      errors = 0;
  int      checked = 0;
  int      cycles [4];
  int      counts [4];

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
    while ($fscanf(file, "%h %h %h %h %h", item.operation, item.number, item.x, item.y,
                   item.expected) == 5) begin
      vectors.push_back(item);
    end
    $fclose(file);
    if (vectors.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  end

  initial begin
    #20000000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    int waited;

    start = 1'b0;
    operation = FLOAT_CONVERT;
    number = '0;
    x = FLOAT_ZERO;
    y = FLOAT_ZERO;
    for (int k = 0; k < 4; k++) begin
      cycles[k] = 0;
      counts[k] = 0;
    end
    // inputs change on the falling edge, away from the gated clocks
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    wait (vectors.size() > 0);

    foreach (vectors[index]) begin
      start = 1'b1;
      operation = float_operation_t'(vectors[index].operation[1:0]);
      number = vectors[index].number;
      x = vectors[index].x;
      y = vectors[index].y;
      @(negedge clk);
      start = 1'b0;
      waited = 1;
      while (!done) begin
        @(negedge clk);
        waited++;
      end
      cycles[vectors[index].operation] += waited;
      counts[vectors[index].operation]++;
      checked++;
      if (result !== vectors[index].expected) begin
        errors++;
        if (errors <= 10) begin
          $display("vector %0d operation %0d: result %h expected %h (x %h y %h number %h)", index,
                   vectors[index].operation, result, vectors[index].expected, vectors[index].x,
                   vectors[index].y, vectors[index].number);
        end
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (counts[k] > 0) begin
        $display("operation %0d: %0d vectors, %0d cycles on average", k, counts[k],
                 cycles[k] / counts[k]);
      end
    end
    $display("%0d vectors checked, %0d errors", checked, errors);
    if (errors == 0 && checked == vectors.size()) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("solver float bench failed");
    end
    $finish;
  end

endmodule
