module tb_inverter;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic             start;
  logic [31:0]      damping;
  logic [31:0]      pivot_floor;
  logic [5:0][38:0] heads;
  logic [5:0]       solver_rotate;
  logic [5:0]       take_solver;
  logic [38:0]      solver_value;
  logic             done;
  logic             degenerate;
  logic [5:0]       load_rotate;
  logic [5:0]       take_sum;
  logic [39:0]      load_value;

  trk_matrix_store u_store (
    .clk          (clk),
    .scan_en      (1'b0),
    .rotate       (solver_rotate | load_rotate),
    .take_sum     (take_sum),
    .take_solver  (take_solver),
    .sums         ({3{load_value}}),
    .solver_value (solver_value),
    .heads        (heads)
  );

  trk_inverter u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .damping      (damping),
    .pivot_floor  (pivot_floor),
    .heads        (heads),
    .rotate       (solver_rotate),
    .take_solver  (take_solver),
    .solver_value (solver_value),
    .done         (done),
    .degenerate   (degenerate)
  );

  typedef struct {
    logic [31:0]       damping;
    logic [31:0]       pivot_floor;
    logic              degenerate;
    logic [20:0][38:0] hessian;
    logic [35:0][27:0] stored;
  } case_t;

  case_t cases [$];
  int    errors = 0;
  int    checked = 0;

  initial begin
    string path;
    string comment;
    int    file;
    int    count;
    case_t item;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h", item.damping, item.pivot_floor, item.degenerate) == 3) begin
      count = 0;
      for (int e = 0; e < 21; e++) begin
        count += $fscanf(file, "%h", item.hessian[e]);
      end
      for (int e = 0; e < 36; e++) begin
        count += $fscanf(file, "%h", item.stored[e]);
      end
      void'($fgets(comment, file));
      if (count != 57) begin
        $fatal(1, "short case in %s", path);
      end
      cases.push_back(item);
    end
    $fclose(file);
    if (cases.size() == 0) begin
      $fatal(1, "no cases in %s", path);
    end
  end

  initial begin
    #50000000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    int cycles;
    int element;

    start = 1'b0;
    damping = '0;
    pivot_floor = '0;
    load_rotate = '0;
    take_sum = '0;
    load_value = '0;
    // inputs change on the falling edge, away from the gated clocks
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    wait (cases.size() > 0);

    foreach (cases[index]) begin
      // upper triangle into the rings, zero below
      for (int r = 0; r < 6; r++) begin
        for (int c = 0; c < 6; c++) begin
          load_rotate = 6'b1 << r;
          take_sum = 6'b1 << r;
          load_value = '0;
          if (c >= r) begin
            element = r * 6 - r * (r - 1) / 2 + c - r;
            load_value = 40'($signed(cases[index].hessian[element]));
          end
          @(negedge clk);
        end
      end
      load_rotate = '0;
      take_sum = '0;

      damping = cases[index].damping;
      pivot_floor = cases[index].pivot_floor;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
      end
      $display("case %0d: %0d cycles, degenerate %b", index, cycles, degenerate);
      if (degenerate !== cases[index].degenerate) begin
        errors++;
        $display("case %0d: degenerate %b expected %b", index, degenerate, cases[index].degenerate);
      end

      // read the stored inverse
      for (int r = 0; r < 6; r++) begin
        for (int c = 0; c < 6; c++) begin
          checked++;
          if (heads[r][27:0] !== cases[index].stored[6 * r + c] || heads[r][38:28] !== '0) begin
            errors++;
            if (errors < 20) begin
              $display("case %0d element %0d %0d: %h expected %h", index, r, c, heads[r],
                       cases[index].stored[6 * r + c]);
            end
          end
          load_rotate = 6'b1 << r;
          @(negedge clk);
          load_rotate = '0;
        end
      end
    end

    $display("%0d elements checked, %0d errors", checked, errors);
    if (errors == 0 && checked == 36 * cases.size()) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("inverter bench failed");
    end
    $finish;
  end

endmodule
