module trk_switch_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            running,
  input  logic            tracking,
  input  logic            clear,
  input  logic            status_clear,
  input  logic            store_full,
  input  logic [3:0][9:0] store_counts,
  input  logic [7:0]      header_tag,
  output logic            store_free,
  output logic            read_enable,
  output logic [10:0]     read_address,
  input  logic            read_valid,
  input  logic [77:0]     read_data,
  output logic            switch_begin,
  output logic            record_valid,
  output logic [77:0]     record,
  output logic [1:0]      record_camera,
  input  logic            record_ready,
  input  logic            row_valid,
  input  logic [1:0]      row_camera,
  input  logic            rows_idle,
  output logic            solve_start,
  input  logic            solve_done,
  input  logic            solve_degenerate,
  output logic            load_pose,
  output logic            row_write,
  output logic [8:0]      row_index,
  output logic            busy,
  output logic            keyframe_active,
  output logic            degenerate,
  output logic [3:0][9:0] active_counts,
  output logic [7:0]      active_tag
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] FETCH = 3'd1;
  localparam logic [2:0] READ = 3'd2;
  localparam logic [2:0] OFFER = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] SOLVE = 3'd5;
  localparam logic [2:0] LOAD = 3'd6;

  logic [2:0] state;
  logic [1:0] camera;
  logic [9:0] index;
  logic [1:0] drain_wait;
  logic       camera_done;

  assign camera_done = index == store_counts[camera];

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      camera <= 2'd0;
      index <= 10'd0;
      drain_wait <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (store_full && running && !tracking) begin
            state <= FETCH;
            camera <= 2'd0;
            index <= 10'd0;
          end
        end
        FETCH: begin
          if (!camera_done) begin
            state <= READ;
          end else if (camera == 2'd3) begin
            state <= DRAIN;
            drain_wait <= 2'd3;
          end else begin
            camera <= camera + 2'd1;
            index <= 10'd0;
          end
        end
        READ: begin
          if (read_valid) begin
            state <= OFFER;
          end
        end
        OFFER: begin
          if (record_ready) begin
            state <= FETCH;
            index <= index + 10'd1;
          end
        end
        // rows_idle is taken only after the last record has had time to enter the unit
        DRAIN: begin
          if (drain_wait != 2'd0) begin
            drain_wait <= drain_wait - 2'd1;
          end else if (rows_idle) begin
            state <= SOLVE;
          end
        end
        SOLVE: begin
          if (solve_done) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign read_enable = state == FETCH && !camera_done;
  assign read_address = {camera, index[8:0]};
  assign record_valid = state == OFFER;
  assign record_camera = camera;

  // one-cycle commands to the arithmetic unit and the store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_begin <= 1'b0;
      solve_start <= 1'b0;
      load_pose <= 1'b0;
      store_free <= 1'b0;
    end else begin
      switch_begin <= state == IDLE && store_full && running && !tracking;
      solve_start <= state == DRAIN && drain_wait == 2'd0 && rows_idle;
      load_pose <= state == SOLVE && solve_done;
      store_free <= state == SOLVE && solve_done;
    end
  end

  // record register
  logic record_clk;

  trk_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (state == READ && read_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= read_data;
  end

  // row index within each camera, in record order
  logic [3:0][8:0] row_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= '0;
    end else if (state == IDLE) begin
      row_count <= '0;
    end else if (row_valid) begin
      row_count[row_camera] <= row_count[row_camera] + 9'd1;
    end
  end

  assign row_write = row_valid;
  assign row_index = row_count[row_camera];

  // active keyframe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keyframe_active <= 1'b0;
      degenerate <= 1'b0;
    end else begin
      if (clear) begin
        keyframe_active <= 1'b0;
      end else if (state == LOAD) begin
        keyframe_active <= 1'b1;
      end
      if (state == SOLVE && solve_done) begin
        degenerate <= solve_degenerate;
      end
    end
  end

  logic active_clk;

  trk_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (state == LOAD),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_counts <= store_counts;
  end

  // status data keeps its value through a core reset and is cleared after the settle time
  always_ff @(posedge clk) begin
    if (status_clear) begin
      active_tag <= 8'd0;
    end else if (state == LOAD) begin
      active_tag <= header_tag;
    end
  end

endmodule
