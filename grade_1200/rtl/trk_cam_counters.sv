module trk_cam_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_new,
  input  logic        sampler_start,
  input  logic [9:0]  pixel_count,
  input  logic        sampler_busy,
  input  logic        phase_active,
  input  logic        sampler_done,
  input  logic [1:0]  row_ce,
  output logic        quiet,
  output logic [31:0] samples,
  output logic [31:0] sample_cycles,
  output logic [15:0] iteration_max
);

  // a quiet low window outlasts one ring read of STATUS (six ring_clk cycles, 60 ns) at 833 ps
  localparam logic [6:0] QUIET_HOLD = 7'd80;

  // sampler events, registered first, so every figure below is taken one cycle late alike
  logic active;
  logic row_read;
  logic phase_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      row_read <= 1'b0;
      phase_end <= 1'b0;
    end else begin
      active <= phase_active;
      row_read <= row_ce != 2'd0;
      phase_end <= sampler_done;
    end
  end

  // sampling phase, from the first row read to the last accumulated sample
  logic reading;
  logic first_read;
  logic phase_cycle;

  assign first_read = active && row_read && !reading;
  assign phase_cycle = active && (reading || row_read);

  always_ff @(posedge clk) begin
    if (!rst_n || sampler_start) begin
      reading <= 1'b0;
    end else if (first_read) begin
      reading <= 1'b1;
    end
  end

  // running totals
  logic        total_clk;
  logic [31:0] samples_total;
  logic [31:0] cycles_total;

  trk_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (!rst_n || phase_cycle || phase_end),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (!rst_n) begin
      samples_total <= 32'd0;
      cycles_total <= 32'd0;
    end else begin
      if (phase_end) begin
        samples_total <= samples_total + 32'(pixel_count);
      end
      if (phase_cycle) begin
        cycles_total <= cycles_total + 32'd1;
      end
    end
  end

  // interval between the first row reads of consecutive iterations of one frame
  logic        chained;
  logic [15:0] interval;
  logic [15:0] interval_max;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_new) begin
      chained <= 1'b0;
    end else if (first_read) begin
      chained <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || first_read) begin
      interval <= 16'd1;
    end else if (interval != 16'hFFFF) begin
      interval <= interval + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_max <= 16'd0;
    end else if (first_read && chained && interval > interval_max) begin
      interval_max <= interval;
    end
  end

  // commit
  // The ring samples the totals while it sees quiet, through a synchronizer that lags by up to three
  // ring_clk cycles. A commit therefore comes at least QUIET_HOLD core_clk cycles after quiet falls,
  // and the totals of a shorter phase wait for the next phase's end.
  logic       commit_pending;
  logic [6:0] hold;
  logic       hold_over;
  logic       commit;
  logic       commit_clk;

  assign hold_over = hold == QUIET_HOLD;
  assign commit = commit_pending && !phase_end && hold_over && !sampler_busy && !sampler_start;

  always_ff @(posedge clk) begin
    if (!rst_n || sampler_start) begin
      hold <= 7'd0;
    end else if (!hold_over) begin
      hold <= hold + 7'd1;
    end
  end

  // a reset counts as a phase end, so the cleared totals are committed once the hold is over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b1;
      quiet <= 1'b0;
    end else begin
      commit_pending <= phase_end || commit_pending && !commit;
      quiet <= commit || quiet && !sampler_start;
    end
  end

  // The committed totals have no reset. The ring side still captures them for a few ring_clk cycles
  // after a core reset, so the cleared totals come in by the commit after the hold, as a phase's do.
  trk_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    samples <= samples_total;
    sample_cycles <= cycles_total;
    iteration_max <= interval_max;
  end

endmodule
