module trk_cam_frame_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       take,
  input  logic       beat_last,
  input  logic [7:0] beat_frame,
  input  logic       final_beat,
  input  logic       command_start,
  input  logic [9:0] command_count,
  input  logic       command_release,
  input  logic       command_bist,
  input  logic       sampler_busy,
  input  logic       gradient_busy,
  input  logic       bist_done,
  input  logic [7:0] bist_fail,
  output logic       open,
  output logic       open_next,
  output logic       loading,
  output logic       held_event,
  output logic [7:0] held_frame,
  output logic       frame_dropped,
  output logic       sampler_start,
  output logic [9:0] pixel_count,
  output logic       sampling,
  output logic       bist_start,
  output logic       bist_select,
  output logic       bist_event,
  output logic [7:0] bist_result
);

  typedef enum logic [1:0] {
    DISCARD,
    LOAD,
    HELD,
    TEST
  } frame_state_t;

  localparam logic [9:0] MAX_PIXELS = 10'd512;

  frame_state_t state;
  frame_state_t state_next;

  // commands
  logic start_take;
  logic release_take;
  logic bist_finish;

  assign sampling = sampler_busy || sampler_start;
  assign start_take = command_start && state == HELD && !sampling && !gradient_busy;
  assign release_take = command_release && state == HELD;
  assign bist_start = command_bist && state != TEST && !sampling;
  assign bist_finish = state == TEST && bist_done;

  // stream events
  logic load_take;
  logic short_frame;
  logic long_frame;

  assign load_take = state == LOAD && take;
  assign held_event = load_take && final_beat && beat_last;
  assign short_frame = load_take && !final_beat && beat_last;
  assign long_frame = load_take && final_beat && !beat_last;

  // frame state
  always_comb begin
    state_next = state;
    if (bist_start) begin
      state_next = TEST;
    end else begin
      case (state)
        DISCARD: begin
          if (take && beat_last) begin
            state_next = LOAD;
          end
        end
        LOAD: begin
          if (held_event) begin
            state_next = HELD;
          end else if (long_frame) begin
            state_next = DISCARD;
          end
        end
        HELD: begin
          if (release_take) begin
            state_next = LOAD;
          end
        end
        default: begin
          if (bist_finish) begin
            state_next = DISCARD;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DISCARD;
    end else begin
      state <= state_next;
    end
  end

  assign loading = state == LOAD;
  assign bist_select = state == TEST;

  // the stream stays closed while the sampler reads the banks, also after a release during sampling
  assign open_next = (state_next == DISCARD || state_next == LOAD) && !sampling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      open <= open_next;
    end
  end

  // sticky drop flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_dropped <= 1'b0;
    end else if (short_frame || long_frame) begin
      frame_dropped <= 1'b1;
    end
  end

  // frame number of the held frame
  logic frame_clk;

  trk_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (held_event),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    held_frame <= beat_frame;
  end

  // sampler start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampler_start <= 1'b0;
    end else begin
      sampler_start <= start_take;
    end
  end

  logic count_clk;

  trk_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (start_take),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    pixel_count <= command_count > MAX_PIXELS ? MAX_PIXELS : command_count;
  end

  // bist result, held until the next bist
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_event <= 1'b0;
    end else begin
      bist_event <= bist_finish;
    end
  end

  logic result_clk;

  // no reset, because the ring side keeps capturing it for a few ring_clk cycles after a core reset
  trk_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (bist_finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    bist_result <= bist_fail;
  end

endmodule
