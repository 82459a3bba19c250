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
  input  logic [1:0]                      warp_camera,
  input  logic [7:0]                      result_valid,
  input  logic signed [7:0][17:0]         results,
  output issue_t      [7:0]               issues,
  output logic signed [SOURCES-1:0][18:0] sources
);

  // p = Rc^T tc of each camera in turn, three cycles a camera, element j on unit j
  localparam int STEPS = 15;

  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && step == 4'(STEPS - 1);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'(STEPS - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign camera = 2'(step / 3);

  always_comb begin
    issues = '{default: ISSUE_IDLE};
    for (int j = 0; j < 3; j++) begin
      for (int k = 0; k < 3; k++) begin
        if (busy && step < 4'd12 && step % 3 == 4'(k)) begin
          issues[j] = issue_product(source_t'(SRC_TC0 + k), source_t'(SRC_RC00 + 3 * k + j),
                                    k == 0 ? BASE_ZERO : BASE_ACCUMULATOR, 1'b0, SHIFT_12);
        end
      end
    end
  end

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
