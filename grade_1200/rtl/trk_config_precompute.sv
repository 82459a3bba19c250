module trk_config_precompute
  import trk_arith_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            start,
  output logic                            done,
  output logic                            busy,
  output logic [1:0]                      camera,
  output logic                            next_busy,
  output logic [1:0]                      next_camera,
  input  logic [1:0]                      warp_camera,
  input  logic [7:0]                      result_valid,
  input  logic signed [7:0][17:0]         results,
  output issue_t      [7:0]               next_issues,
  output logic        [7:0][SOURCES-1:0]  a_select,
  output logic        [7:0][SOURCES-1:0]  b_select,
  output logic signed [SOURCES-1:0][18:0] sources
);

  // p = Rc^T tc of each camera in turn, three cycles a camera, element j on unit j
  localparam int STEPS = 15;

  logic [3:0] step;
  logic [3:0] next_step;

  always_comb begin
    next_busy = busy;
    next_step = step;
    if (!rst_n) begin
      next_busy = 1'b0;
      next_step = '0;
    end else if (start) begin
      next_busy = 1'b1;
      next_step = '0;
    end else if (busy) begin
      next_step = step + 4'd1;
      if (step == 4'(STEPS - 1)) begin
        next_busy = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    busy <= next_busy;
    step <= next_step;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && step == 4'(STEPS - 1);
    end
  end

  assign camera = 2'(step / 3);
  assign next_camera = 2'(next_step / 3);

  // issues of the next cycle, with their operand selects registered
  always_comb begin
    next_issues = '{default: ISSUE_IDLE};
    for (int j = 0; j < 3; j++) begin
      for (int k = 0; k < 3; k++) begin
        if (next_busy && next_step < 4'd12 && next_step % 3 == 4'(k)) begin
          next_issues[j] = issue_product(source_t'(SRC_TC0 + k),
                                         source_t'(SRC_RC00 + 3 * k + j),
                                         k == 0 ? BASE_ZERO : BASE_ACCUMULATOR, 1'b0, SHIFT_12);
        end
      end
    end
  end

  function automatic logic [1:0][7:0][SOURCES-1:0] used_sources();
    logic [1:0][7:0][SOURCES-1:0] used;
    used = '0;
    for (int j = 0; j < 3; j++) begin
      for (int k = 0; k < 3; k++) begin
        used[0][j][SRC_TC0 + k] = 1'b1;
        used[1][j][SRC_RC00 + 3 * k + j] = 1'b1;
      end
    end
    return used;
  endfunction

  localparam logic [1:0][7:0][SOURCES-1:0] USED = used_sources();

  trk_operand_select #(
    .A_USED (USED[0]),
    .B_USED (USED[1])
  ) u_select (
    .clk         (clk),
    .next_issues (next_issues),
    .a_select    (a_select),
    .b_select    (b_select)
  );

  // p of every camera
  logic signed [3:0][2:0][17:0] p;

  for (genvar c = 0; c < 4; c++) begin : g_camera
    for (genvar j = 0; j < 3; j++) begin : g_element
      trk_gated_register #(
        .WIDTH (18)
      ) u_register (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (busy && step == 4'(3 * c + 5) && result_valid[j]),
        .d       (results[j]),
        .q       (p[c][j])
      );
    end
  end

  always_comb begin
    sources = '0;
    for (int k = 0; k < 3; k++) begin
      sources[SRC_PC0 + k] = 19'($signed(p[warp_camera][k]));
    end
  end

endmodule
