module trk_status_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  core_status,
  input  logic        core_bist_taken,
  input  logic [23:0] core_frames,
  input  logic [31:0] core_cost,
  input  logic [11:0] core_count,
  input  logic [15:0] core_update_max,
  input  logic [1:0]  core_bist_fail,
  output logic [7:0]  status,
  output logic        bist_taken,
  output logic [23:0] frames,
  output logic [31:0] cost,
  output logic [11:0] count,
  output logic [15:0] update_max,
  output logic [1:0]  bist_fail
);

  // levels
  trk_sync #(
    .WIDTH (9)
  ) u_levels (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({core_bist_taken, core_status}),
    .sync_out ({bist_taken, status})
  );

  logic stopped;
  logic bist_done;

  assign stopped = status[0];
  assign bist_done = status[4];

  // held data, without reset to keep the values of the last stop through a ring reset
  logic held_clk;
  logic bist_clk;

  trk_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (stopped),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // the core changes its bist result only as done rises or before its first stop, so either level qualifies it
  trk_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (stopped || bist_done),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge held_clk) begin
    frames <= core_frames;
    cost <= core_cost;
    count <= core_count;
    update_max <= core_update_max;
  end

  always_ff @(posedge bist_clk) begin
    bist_fail <= core_bist_fail;
  end

endmodule
