module trk_config_copy (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ring_run,
  input  logic                  ring_bist_request,
  input  logic [3:0]            ring_iterations,
  input  logic [15:0]           ring_huber,
  input  logic [31:0]           ring_damping,
  input  logic [31:0]           ring_pivot_floor,
  input  logic [3:0]            ring_jac_shift,
  input  logic [3:0][8:0][31:0] ring_camera,
  input  logic                  tracking,
  input  logic                  switch_busy,
  input  logic                  bist_active,
  input  logic                  precompute_done,
  output logic                  run,
  output logic                  bist_request,
  output logic                  running,
  output logic                  stopped,
  output logic                  precompute_start,
  output logic                  status_clear,
  output logic [3:0]            iterations,
  output logic [15:0]           huber,
  output logic [31:0]           damping,
  output logic [31:0]           pivot_floor,
  output logic [3:0]            jac_shift,
  output logic [3:0][95:0]      camera_intrinsics,
  output logic [3:0][143:0]     camera_rotation,
  output logic [3:0][47:0]      camera_translation
);

  localparam logic [2:0] SETTLE = 3'd0;
  localparam logic [2:0] STOPPED = 3'd1;
  localparam logic [2:0] COPY = 3'd2;
  localparam logic [2:0] PRECOMPUTE = 3'd3;
  localparam logic [2:0] RUNNING = 3'd4;
  localparam logic [2:0] STOPPING = 3'd5;

  // ring levels
  trk_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({ring_bist_request, ring_run}),
    .sync_out ({bist_request, run})
  );

  // run state, with a settle time after reset in which the ring side sees stopped fall before the status data is cleared
  logic [2:0] state;
  logic [2:0] state_next;
  logic [5:0] settle_count;

  always_comb begin
    state_next = state;
    case (state)
      SETTLE: begin
        if (&settle_count) begin
          state_next = STOPPED;
        end
      end
      STOPPED: begin
        if (run && !bist_active) begin
          state_next = COPY;
        end
      end
      COPY: begin
        state_next = PRECOMPUTE;
      end
      PRECOMPUTE: begin
        if (precompute_done) begin
          state_next = run ? RUNNING : STOPPING;
        end
      end
      RUNNING: begin
        if (!run) begin
          state_next = STOPPING;
        end
      end
      STOPPING: begin
        if (!tracking && !switch_busy) begin
          state_next = STOPPED;
        end
      end
      default: begin
        state_next = SETTLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      settle_count <= '0;
      stopped <= 1'b0;
      running <= 1'b0;
      precompute_start <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      state <= state_next;
      if (state == SETTLE) begin
        settle_count <= settle_count + 6'd1;
      end
      stopped <= state_next == STOPPED && !run && !bist_active;
      running <= state_next == RUNNING && run;
      precompute_start <= state == COPY;
      status_clear <= state == SETTLE && state_next == STOPPED;
    end
  end

  // copy, taken while the ring side is stable because it refuses writes unless stopped
  logic copy;
  logic global_clk;

  assign copy = state == COPY;

  trk_clock_gate u_global_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (global_clk)
  );

  always_ff @(posedge global_clk) begin
    iterations <= ring_iterations;
    huber <= ring_huber;
    damping <= ring_damping;
    pivot_floor <= ring_pivot_floor;
    jac_shift <= ring_jac_shift;
  end

  for (genvar c = 0; c < 4; c++) begin : g_camera
    logic               camera_clk;
    logic [8:0][31:0]   words;

    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy),
      .test_enable (scan_en),
      .gated_clk   (camera_clk)
    );

    always_ff @(posedge camera_clk) begin
      words <= ring_camera[c];
    end

    // words 0 to 2 are fx fy cx cy ifx ify, words 3 to 8 are Rc00 to Rc22 then tc0 to tc2
    assign camera_intrinsics[c] = {words[2], words[1], words[0]};
    assign camera_rotation[c] = {words[7][15:0], words[6], words[5], words[4], words[3]};
    assign camera_translation[c] = {words[8], words[7][31:16]};
  end

endmodule
