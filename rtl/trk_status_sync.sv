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
  logic [7:0] levels;

  trk_sync #(
    .WIDTH (9)
  ) u_levels (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({core_bist_taken, core_status}),
    .sync_out ({bist_taken, levels})
  );

  logic stopped;
  logic bist_done;

  assign stopped = levels[0];
  assign bist_done = levels[4];

  // The two bist bits cross apart and can be seen a cycle apart, so bist_fail is taken from the core as the
  // synchronized done rises, when the core's result has long settled, and done is shown a cycle later with it.
  logic done_seen;
  logic fail_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
      fail_taken <= 1'b0;
    end else begin
      done_seen <= bist_done;
      if (bist_done && !done_seen) begin
        fail_taken <= core_status[5];
      end
    end
  end

  assign status = {levels[7:6], done_seen ? fail_taken : levels[5], done_seen, levels[3:0]};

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
