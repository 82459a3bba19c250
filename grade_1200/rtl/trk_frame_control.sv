module trk_frame_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             running,
  input  logic             keyframe_active,
  input  logic             store_full,
  input  logic             switch_busy,
  input  logic             bist_active,
  input  logic             clear,
  input  logic             status_clear,
  input  logic [3:0]       iterations,
  input  logic [3:0]       frame_held,
  input  logic [3:0][7:0]  frame_number,
  input  logic [3:0]       gradient_done,
  input  logic [3:0][47:0] cost,
  input  logic [3:0][9:0]  count,
  output logic             warp_start,
  output logic             update_start,
  input  logic             warp_valid,
  input  logic [1:0]       warp_camera,
  input  logic [1:0]       warp_beat,
  input  logic             warps_done,
  output logic             warp_write,
  output logic [3:0]       start_request,
  output logic [3:0]       release_request,
  input  logic             pose_full,
  output logic             pose_load,
  output logic             tracking,
  output logic             frame_realigned,
  output logic [7:0]       frames_tracked,
  output logic [7:0]       last_frame,
  output logic [31:0]      cost_status,
  output logic [11:0]      count_total,
  output logic [15:0]      update_max
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WARP = 2'd1;
  localparam logic [1:0] GATHER = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  // held frames
  logic [3:0]      held;
  logic [3:0][7:0] number;

  for (genvar camera = 0; camera < 4; camera++) begin : g_number
    logic       number_clk;
    logic [7:0] value;

    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (frame_held[camera]),
      .test_enable (scan_en),
      .gated_clk   (number_clk)
    );

    always_ff @(posedge number_clk) begin
      value <= frame_number[camera];
    end

    assign number[camera] = value;
  end

  // a frame is older than another when their difference modulo 256 lies in 1 to 127
  logic [3:0] older;
  logic [3:0] realign_mask;
  logic       equal;

  always_comb begin
    older = 4'd0;
    for (int camera = 0; camera < 4; camera++) begin
      for (int other = 0; other < 4; other++) begin
        logic [7:0] ahead;
        ahead = number[other] - number[camera];
        if (other != camera && ahead != 8'd0 && !ahead[7]) begin
          older[camera] = 1'b1;
        end
      end
    end
  end

  assign equal = number[0] == number[1] && number[0] == number[2] && number[0] == number[3];

  // numbers that differ by exactly 128 have no older member, so all four are released rather than wait forever
  assign realign_mask = older != 4'd0 ? older : 4'hF;

  // frame sequence
  logic [1:0] state;
  logic [3:0] iteration;
  logic [3:0] iteration_last;
  logic       final_update;
  logic       bank_free;
  logic [3:0] start_wanted;
  logic [3:0] done;
  logic [3:0] done_next;
  logic       all_held;
  logic       start_frame;
  logic       realign;
  logic       gathered;

  assign iteration_last = iterations == 4'd0 ? 4'd0 : iterations - 4'd1;
  assign all_held = &held;
  assign start_frame = state == IDLE && all_held && equal && running && keyframe_active && !pose_full && !store_full && !switch_busy && !bist_active;
  assign realign = state == IDLE && all_held && !equal && !bist_active;
  assign gathered = state == GATHER && &done;
  assign tracking = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      iteration <= 4'd0;
      final_update <= 1'b0;
      bank_free <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_frame) begin
            state <= WARP;
            iteration <= 4'd0;
            final_update <= 1'b0;
            bank_free <= 1'b1;
          end
        end
        WARP: begin
          if (warps_done) begin
            state <= final_update ? FINISH : GATHER;
            bank_free <= 1'b1;
          end else if (warp_valid) begin
            // the update reads the gradients only in its first cycles, before any warp beat
            bank_free <= 1'b1;
          end
        end
        GATHER: begin
          if (gathered) begin
            state <= WARP;
            iteration <= iteration + 4'd1;
            final_update <= iteration == iteration_last;
            bank_free <= 1'b0;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_start <= 1'b0;
      update_start <= 1'b0;
      release_request <= 4'd0;
    end else begin
      warp_start <= start_frame;
      update_start <= gathered;
      if (state == FINISH) begin
        release_request <= 4'hF;
      end else if (realign) begin
        release_request <= realign_mask;
      end else begin
        release_request <= 4'd0;
      end
    end
  end

  assign pose_load = state == FINISH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 4'd0;
    end else if (clear || state == FINISH) begin
      held <= 4'd0;
    end else begin
      held <= (realign ? held & ~realign_mask : held) | (bist_active ? 4'd0 : frame_held);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_realigned <= 1'b0;
    end else if (realign) begin
      frame_realigned <= 1'b1;
    end
  end

  // warp beats, and a start once the camera's three beats are out and the gradient registers are free
  assign warp_write = state == WARP && warp_valid && !final_update;
  assign start_request = bank_free ? start_wanted : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wanted <= 4'd0;
    end else begin
      for (int camera = 0; camera < 4; camera++) begin
        if (warp_write && warp_beat == 2'd2 && warp_camera == 2'(camera)) begin
          start_wanted[camera] <= 1'b1;
        end else if (bank_free) begin
          start_wanted[camera] <= 1'b0;
        end
      end
    end
  end

  // gradient messages
  assign done_next = gathered || clear || state == IDLE ? 4'd0 : done | gradient_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 4'd0;
    end else begin
      done <= done_next;
    end
  end

  // update_cycles, from the edge that registers the last gradient beat to the edge that registers the next warp beat, saturating at 32768
  logic        measuring;
  logic        arrived;
  logic [15:0] update_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= state != IDLE && &done_next && !(&done) && iteration != iteration_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      update_count <= 16'd0;
    end else if (arrived) begin
      measuring <= 1'b1;
      update_count <= 16'd3;
    end else if (measuring) begin
      if (warp_write && !bank_free) begin
        measuring <= 1'b0;
      end
      if (!update_count[15]) begin
        update_count <= update_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_clear) begin
      update_max <= 16'd0;
    end else if (measuring && warp_write && !bank_free && update_count > update_max) begin
      update_max <= update_count;
    end
  end

  // totals of each iteration, 12 bits of all four costs a cycle, because a full-width sum does not fit the period
  logic        summing;
  logic        sum_done;
  logic [1:0]  chunk;
  logic [1:0]  carry;
  logic [13:0] chunk_sum;
  logic [35:0] cost_sum;
  logic [3:0]  unused_cost_sum;
  logic [11:0] count_sum;
  logic        sum_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summing <= 1'b0;
      sum_done <= 1'b0;
      chunk <= 2'd0;
    end else begin
      if (update_start) begin
        summing <= 1'b1;
        chunk <= 2'd0;
      end else if (summing) begin
        summing <= chunk != 2'd3;
        chunk <= chunk + 2'd1;
      end
      sum_done <= summing && chunk == 2'd3;
    end
  end

  // bits 47:12 of the sum are kept, and COST shows bits 47:16
  assign unused_cost_sum = cost_sum[3:0];

  // the costs and counts stay in the uplink registers until the next start, well after these four cycles
  always_comb begin
    chunk_sum = 14'(carry);
    for (int camera = 0; camera < 4; camera++) begin
      chunk_sum = chunk_sum + 14'(cost[camera][12*chunk +: 12]);
    end
  end

  trk_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (update_start || summing),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (update_start) begin
      carry <= 2'd0;
      count_sum <= 12'(count[0]) + 12'(count[1]) + 12'(count[2]) + 12'(count[3]);
    end else begin
      carry <= chunk_sum[13:12];
      cost_sum <= {chunk_sum[11:0], cost_sum[35:12]};
    end
  end

  // status data keeps its value through a core reset and is cleared after the settle time
  always_ff @(posedge clk) begin
    if (status_clear) begin
      cost_status <= 32'd0;
      count_total <= 12'd0;
    end else if (sum_done) begin
      cost_status <= carry != 2'd0 ? 32'hFFFFFFFF : cost_sum[35:4];
      count_total <= count_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (status_clear) begin
      frames_tracked <= 8'd0;
      last_frame <= 8'd0;
    end else if (state == FINISH) begin
      frames_tracked <= frames_tracked + 8'd1;
      last_frame <= number[0];
    end
  end

endmodule
