module trk_cam #(
  parameter int LANES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [63:0]  cam_data,
  input  logic [7:0]   cam_frame,
  input  logic         cam_last,
  input  logic         cam_valid,
  output logic         cam_ready,
  input  logic         dl_valid,
  input  logic [9:0]   dl_addr,
  input  logic [127:0] dl_data,
  output logic         ul_valid,
  output logic         ul_last,
  output logic [63:0]  ul_data,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out
);

  // resets, synchronized at the top and registered once more here
  // The sampler has a reset register of its own, so that its large tree stays apart from the control.
  logic core_rst_q;
  logic sampler_rst_q;
  logic ring_rst_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
    sampler_rst_q <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst_n;
  end

  // scan chains are stitched after placement
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 4'd0;

  // feature stream
  logic        open;
  logic        open_next;
  logic        take;
  logic [63:0] beat_data;
  logic [7:0]  beat_frame;
  logic        beat_last;

  trk_cam_stream_input u_stream_input (
    .clk        (core_clk),
    .rst_n      (core_rst_q),
    .scan_en    (scan_en),
    .cam_data   (cam_data),
    .cam_frame  (cam_frame),
    .cam_last   (cam_last),
    .cam_valid  (cam_valid),
    .cam_ready  (cam_ready),
    .open       (open),
    .open_next  (open_next),
    .take       (take),
    .beat_data  (beat_data),
    .beat_frame (beat_frame),
    .beat_last  (beat_last)
  );

  logic         loading;
  logic         final_beat;
  logic [5:0]   write_bank;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  trk_cam_stream_writer u_stream_writer (
    .clk           (core_clk),
    .rst_n         (core_rst_q),
    .scan_en       (scan_en),
    .loading       (loading),
    .take          (take),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .final_beat    (final_beat),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // downlink
  logic [1:0]   row_write;
  logic [7:0]   row_address;
  logic [127:0] row_data;
  logic [161:0] rotation;
  logic [53:0]  translation;
  logic [95:0]  intrinsics;
  logic [15:0]  huber;
  logic         command_start;
  logic [9:0]   command_count;
  logic         command_release;
  logic         command_bist;
  logic         sampling;

  trk_cam_downlink u_downlink (
    .clk             (core_clk),
    .rst_n           (core_rst_q),
    .scan_en         (scan_en),
    .dl_valid        (dl_valid),
    .dl_addr         (dl_addr),
    .dl_data         (dl_data),
    .sampling        (sampling),
    .row_write       (row_write),
    .row_address     (row_address),
    .row_data        (row_data),
    .rotation        (rotation),
    .translation     (translation),
    .intrinsics      (intrinsics),
    .huber           (huber),
    .command_start   (command_start),
    .command_count   (command_count),
    .command_release (command_release),
    .command_bist    (command_bist)
  );

  // frame states and commands
  logic       sampler_busy;
  logic       gradient_busy;
  logic       bist_busy;
  logic       bist_done;
  logic [7:0] bist_fail;
  logic       held_event;
  logic [7:0] held_frame;
  logic       frame_dropped;
  logic       sampler_start;
  logic [9:0] pixel_count;
  logic       bist_start;
  logic       bist_select;
  logic       bist_event;
  logic [7:0] bist_result;

  trk_cam_frame_control u_frame_control (
    .clk             (core_clk),
    .rst_n           (core_rst_q),
    .scan_en         (scan_en),
    .take            (take),
    .beat_last       (beat_last),
    .beat_frame      (beat_frame),
    .final_beat      (final_beat),
    .command_start   (command_start),
    .command_count   (command_count),
    .command_release (command_release),
    .command_bist    (command_bist),
    .sampler_busy    (sampler_busy),
    .gradient_busy   (gradient_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .open            (open),
    .open_next       (open_next),
    .loading         (loading),
    .held_event      (held_event),
    .held_frame      (held_frame),
    .frame_dropped   (frame_dropped),
    .sampler_start   (sampler_start),
    .pixel_count     (pixel_count),
    .sampling        (sampling),
    .bist_start      (bist_start),
    .bist_select     (bist_select),
    .bist_event      (bist_event),
    .bist_result     (bist_result)
  );

  // sampling engine
  logic [1:0]            row_ce;
  logic [1:0][7:0]       row_addr;
  logic [1:0]            row_stall;
  logic [5:0]            feature_ce;
  logic [5:0][7:0]       feature_addr;
  logic [7:0][127:0]     ram_rdata;
  logic                  phase_active;
  logic                  sampler_done;
  logic [5:0][41:0]      gradient;
  logic [47:0]           cost;
  logic [9:0]            count;

  trk_sampler #(
    .LANES (LANES)
  ) u_sampler (
    .clk           (core_clk),
    .rst_n         (sampler_rst_q),
    .scan_en       (scan_en),
    .rotation      (rotation),
    .translation   (translation),
    .intrinsics    (intrinsics),
    .huber         (huber),
    .start         (sampler_start),
    .pixel_count   (pixel_count),
    .row_ce        (row_ce),
    .row_addr      (row_addr),
    .row_stall     (row_stall),
    .row_rdata     (ram_rdata[7:6]),
    .feature_ce    (feature_ce),
    .feature_addr  (feature_addr),
    .feature_rdata (ram_rdata[5:0]),
    .busy          (sampler_busy),
    .phase_active  (phase_active),
    .done          (sampler_done),
    .gradient      (gradient),
    .cost          (cost),
    .count         (count)
  );

  // memory test of the eight banks
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;

  trk_march_bist #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (128),
    .COUNT      (8)
  ) u_bist (
    .clk   (core_clk),
    .rst_n (core_rst_q),
    .start (bist_start),
    .busy  (bist_busy),
    .done  (bist_done),
    .fail  (bist_fail),
    .ce    (bist_ce),
    .we    (bist_we),
    .addr  (bist_addr),
    .wdata (bist_wdata),
    .rdata (ram_rdata)
  );

  // bank ports
  logic [7:0]        ram_ce;
  logic [7:0]        ram_we;
  logic [7:0][7:0]   ram_addr;
  logic [7:0][127:0] ram_wdata;

  trk_cam_bank_mux u_bank_mux (
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .feature_ce    (feature_ce),
    .feature_addr  (feature_addr),
    .row_write     (row_write),
    .row_address   (row_address),
    .row_data      (row_data),
    .row_ce        (row_ce),
    .row_addr      (row_addr),
    .row_stall     (row_stall),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata)
  );

  // feature banks, tile i in bank i mod 6
  trk_sram_256x128 u_feature_bank0 (
    .clk   (core_clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  trk_sram_256x128 u_feature_bank1 (
    .clk   (core_clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  trk_sram_256x128 u_feature_bank2 (
    .clk   (core_clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (ram_rdata[2])
  );

  trk_sram_256x128 u_feature_bank3 (
    .clk   (core_clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (ram_rdata[3])
  );

  trk_sram_256x128 u_feature_bank4 (
    .clk   (core_clk),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[4]),
    .wdata (ram_wdata[4]),
    .rdata (ram_rdata[4])
  );

  trk_sram_256x128 u_feature_bank5 (
    .clk   (core_clk),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[5]),
    .wdata (ram_wdata[5]),
    .rdata (ram_rdata[5])
  );

  // row banks, row i in bank i mod 2
  trk_sram_256x128 u_row_bank0 (
    .clk   (core_clk),
    .ce    (ram_ce[6]),
    .we    (ram_we[6]),
    .addr  (ram_addr[6]),
    .wdata (ram_wdata[6]),
    .rdata (ram_rdata[6])
  );

  trk_sram_256x128 u_row_bank1 (
    .clk   (core_clk),
    .ce    (ram_ce[7]),
    .we    (ram_we[7]),
    .addr  (ram_addr[7]),
    .wdata (ram_wdata[7]),
    .rdata (ram_rdata[7])
  );

  // uplink
  trk_cam_uplink u_uplink (
    .clk            (core_clk),
    .rst_n          (core_rst_q),
    .held_event     (held_event),
    .held_frame     (held_frame),
    .gradient_event (sampler_done),
    .gradient       (gradient),
    .cost           (cost),
    .count          (count),
    .bist_event     (bist_event),
    .bist_result    (bist_result),
    .gradient_busy  (gradient_busy),
    .ul_valid       (ul_valid),
    .ul_last        (ul_last),
    .ul_data        (ul_data)
  );

  // counters for the ring
  logic        quiet;
  logic [31:0] samples;
  logic [31:0] sample_cycles;
  logic [15:0] iteration_max;

  trk_cam_counters u_counters (
    .clk           (core_clk),
    .rst_n         (core_rst_q),
    .scan_en       (scan_en),
    .frame_new     (held_event),
    .sampler_start (sampler_start),
    .pixel_count   (pixel_count),
    .sampler_busy  (sampler_busy),
    .phase_active  (phase_active),
    .sampler_done  (sampler_done),
    .row_ce        (row_ce),
    .quiet         (quiet),
    .samples       (samples),
    .sample_cycles (sample_cycles),
    .iteration_max (iteration_max)
  );

  // busy is an OR of two BIST states, so it is registered before it crosses
  logic bist_busy_level;

  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      bist_busy_level <= 1'b0;
    end else begin
      bist_busy_level <= bist_busy;
    end
  end

  // ring domain registers
  trk_cam_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk                (ring_clk),
    .rst_n              (ring_rst_q),
    .scan_en            (scan_en),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .core_bist_busy     (bist_busy_level),
    .core_bist_done     (bist_done),
    .core_frame_dropped (frame_dropped),
    .core_quiet         (quiet),
    .core_bist_fail     (bist_result),
    .core_samples       (samples),
    .core_sample_cycles (sample_cycles),
    .core_iteration_max (iteration_max)
  );

endmodule
