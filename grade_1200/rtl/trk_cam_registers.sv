module trk_cam_registers #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic        core_bist_busy,
  input  logic        core_bist_done,
  input  logic        core_frame_dropped,
  input  logic        core_quiet,
  input  logic [7:0]  core_bist_fail,
  input  logic [31:0] core_samples,
  input  logic [31:0] core_sample_cycles,
  input  logic [15:0] core_iteration_max
);

  localparam logic [31:0] ID = 32'h5452_4300 + 32'(LANES);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h02;
  localparam logic [7:0] ADDR_SAMPLES = 8'h03;
  localparam logic [7:0] ADDR_SAMPLE_CYCLES = 8'h04;
  localparam logic [7:0] ADDR_ITERATION_MAX = 8'h05;

  // ring node, every register read only
  logic [7:0]  reg_addr;
  logic [31:0] reg_read_data;
  logic        reg_write;
  logic [31:0] reg_write_data;

  trk_ring_node u_node (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .reg_addr       (reg_addr),
    .reg_read_data  (reg_read_data),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data)
  );

  // status levels
  logic [3:0] status;
  logic       bist_done;
  logic       quiet;

  trk_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({core_quiet, core_frame_dropped, core_bist_done, core_bist_busy}),
    .sync_out (status)
  );

  assign bist_done = status[1];
  assign quiet = status[3];

  // held data, captured while its level is set
  logic        bist_clk;
  logic        counter_clk;
  logic [7:0]  bist_fail;
  logic [31:0] samples;
  logic [31:0] sample_cycles;
  logic [15:0] iteration_max;

  trk_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (!rst_n || bist_done),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  trk_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (!rst_n || quiet),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      bist_fail <= 8'd0;
    end else begin
      bist_fail <= core_bist_fail;
    end
  end

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      samples <= 32'd0;
      sample_cycles <= 32'd0;
      iteration_max <= 16'd0;
    end else begin
      samples <= core_samples;
      sample_cycles <= core_sample_cycles;
      iteration_max <= core_iteration_max;
    end
  end

  // read data
  always_comb begin
    case (reg_addr)
      ADDR_ID: reg_read_data = ID;
      ADDR_STATUS: reg_read_data = {28'd0, status};
      ADDR_BIST_FAIL: reg_read_data = {24'd0, bist_fail};
      ADDR_SAMPLES: reg_read_data = samples;
      ADDR_SAMPLE_CYCLES: reg_read_data = sample_cycles;
      ADDR_ITERATION_MAX: reg_read_data = {16'd0, iteration_max};
      default: reg_read_data = 32'd0;
    endcase
  end

  // writes are ignored
  logic        unused_write;
  logic [31:0] unused_write_data;

  assign unused_write = reg_write;
  assign unused_write_data = reg_write_data;

endmodule
