module seoul_trk (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [63:0]  cam0_data,
  input  logic [7:0]   cam0_frame,
  input  logic         cam0_last,
  input  logic         cam0_valid,
  output logic         cam0_ready,
  input  logic [63:0]  cam1_data,
  input  logic [7:0]   cam1_frame,
  input  logic         cam1_last,
  input  logic         cam1_valid,
  output logic         cam1_ready,
  input  logic [63:0]  cam2_data,
  input  logic [7:0]   cam2_frame,
  input  logic         cam2_last,
  input  logic         cam2_valid,
  output logic         cam2_ready,
  input  logic [63:0]  cam3_data,
  input  logic [7:0]   cam3_frame,
  input  logic         cam3_last,
  input  logic         cam3_valid,
  output logic         cam3_ready,
  input  logic [77:0]  rec_data,
  input  logic [1:0]   rec_cam,
  input  logic         rec_head,
  input  logic         rec_last,
  input  logic         rec_valid,
  output logic         rec_ready,
  output logic [191:0] pose_data,
  output logic [7:0]   pose_tag,
  output logic         pose_valid,
  input  logic         pose_ready,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         scan_en,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // resets
  logic core_rst_sync_n;
  logic core_rst_q;
  logic ring_rst_sync_n;

  trk_reset_sync u_core_reset (
    .clk       (core_clk),
    .pin_rst_n (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  trk_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .pin_rst_n (ring_rst_n),
    .rst_n     (ring_rst_sync_n)
  );

  // the core logic takes the same extra stage as each partition, so the port registers can close a cycle ahead of it
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_sync_n;
  end

  // ring domain registers
  logic [7:0]            ring_to_cam0;
  logic [7:0]            ring_status;
  logic                  ring_bist_taken;
  logic [23:0]           ring_frames;
  logic [31:0]           ring_cost;
  logic [11:0]           ring_count;
  logic [15:0]           ring_update_max;
  logic [1:0]            ring_bist_fail;
  logic                  ring_run;
  logic                  ring_bist_request;
  logic [3:0]            ring_iterations;
  logic [15:0]           ring_huber;
  logic [31:0]           ring_damping;
  logic [31:0]           ring_pivot_floor;
  logic [3:0]            ring_jac_shift;
  logic [3:0][8:0][31:0] ring_camera;

  trk_top_registers u_registers (
    .clk          (ring_clk),
    .rst_n        (ring_rst_sync_n),
    .scan_en      (scan_en),
    .ring_in      (ring_in),
    .ring_out     (ring_to_cam0),
    .status       (ring_status),
    .bist_taken   (ring_bist_taken),
    .frames       (ring_frames),
    .cost         (ring_cost),
    .count        (ring_count),
    .bist_fail    (ring_bist_fail),
    .update_max   (ring_update_max),
    .run          (ring_run),
    .bist_request (ring_bist_request),
    .iterations   (ring_iterations),
    .huber        (ring_huber),
    .damping      (ring_damping),
    .pivot_floor  (ring_pivot_floor),
    .jac_shift    (ring_jac_shift),
    .camera       (ring_camera)
  );

  // core status
  logic        stopped;
  logic        keyframe_active;
  logic        degenerate;
  logic        bist_active;
  logic        bist_done;
  logic        bist_fail;
  logic        keyframe_rejected;
  logic        frame_realigned;
  logic        bist_taken;
  logic [7:0]  frames_tracked;
  logic [7:0]  last_frame;
  logic [7:0]  active_tag;
  logic [31:0] cost_status;
  logic [11:0] count_total;
  logic [15:0] update_max;
  logic [1:0]  bist_fail_bits;

  trk_status_sync u_status_sync (
    .clk             (ring_clk),
    .rst_n           (ring_rst_sync_n),
    .scan_en         (scan_en),
    .core_status     ({frame_realigned, keyframe_rejected, bist_fail, bist_done, bist_active, degenerate, keyframe_active, stopped}),
    .core_bist_taken (bist_taken),
    .core_frames     ({active_tag, last_frame, frames_tracked}),
    .core_cost       (cost_status),
    .core_count      (count_total),
    .core_update_max (update_max),
    .core_bist_fail  (bist_fail_bits),
    .status          (ring_status),
    .bist_taken      (ring_bist_taken),
    .frames          (ring_frames),
    .cost            (ring_cost),
    .count           (ring_count),
    .update_max      (ring_update_max),
    .bist_fail       (ring_bist_fail)
  );

  // configuration copy and run state
  logic             run;
  logic             bist_request;
  logic             running;
  logic             precompute_start;
  logic             precompute_done;
  logic             status_clear;
  logic             tracking;
  logic             switch_busy;
  logic [3:0]       iterations;
  logic [15:0]      huber;
  logic [31:0]      damping;
  logic [31:0]      pivot_floor;
  logic [3:0]       jac_shift;
  logic [3:0][95:0] camera_intrinsics;
  logic [3:0][143:0] camera_rotation;
  logic [3:0][47:0] camera_translation;

  trk_config_copy u_config (
    .clk                (core_clk),
    .rst_n              (core_rst_q),
    .scan_en            (scan_en),
    .ring_run           (ring_run),
    .ring_bist_request  (ring_bist_request),
    .ring_iterations    (ring_iterations),
    .ring_huber         (ring_huber),
    .ring_damping       (ring_damping),
    .ring_pivot_floor   (ring_pivot_floor),
    .ring_jac_shift     (ring_jac_shift),
    .ring_camera        (ring_camera),
    .tracking           (tracking),
    .switch_busy        (switch_busy),
    .bist_active        (bist_active),
    .precompute_done    (precompute_done),
    .run                (run),
    .bist_request       (bist_request),
    .running            (running),
    .stopped            (stopped),
    .precompute_start   (precompute_start),
    .status_clear       (status_clear),
    .iterations         (iterations),
    .huber              (huber),
    .damping            (damping),
    .pivot_floor        (pivot_floor),
    .jac_shift          (jac_shift),
    .camera_intrinsics  (camera_intrinsics),
    .camera_rotation    (camera_rotation),
    .camera_translation (camera_translation)
  );

  // record port and store
  logic             beat_valid;
  logic [77:0]      beat_data;
  logic [1:0]       beat_cam;
  logic             beat_head;
  logic             beat_last;
  logic             store_accepting;
  logic             store_accepting_next;
  logic             bist_clear;
  logic             store_full;
  logic [3:0][9:0]  store_counts;
  logic [191:0]     header_pose;
  logic [7:0]       header_tag;
  logic             store_free;
  logic             read_enable;
  logic [10:0]      read_address;
  logic             read_valid;
  logic [77:0]      read_data;
  logic             bist_ram_ce;
  logic             bist_ram_we;
  logic [10:0]      bist_ram_addr;
  logic [38:0]      bist_ram_wdata;
  logic [1:0][38:0] bist_ram_rdata;

  trk_record_port u_record_port (
    .clk            (core_clk),
    .rst_n          (core_rst_q),
    .port_open      (core_rst_sync_n),
    .scan_en        (scan_en),
    .rec_data       (rec_data),
    .rec_cam        (rec_cam),
    .rec_head       (rec_head),
    .rec_last       (rec_last),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_cam       (beat_cam),
    .beat_head      (beat_head),
    .beat_last      (beat_last),
    .accepting      (store_accepting),
    .accepting_next (store_accepting_next)
  );

  trk_record_store u_record_store (
    .clk            (core_clk),
    .rst_n          (core_rst_q),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_cam       (beat_cam),
    .beat_head      (beat_head),
    .beat_last      (beat_last),
    .accepting      (store_accepting),
    .accepting_next (store_accepting_next),
    .bist_active    (bist_active),
    .clear          (bist_clear),
    .full           (store_full),
    .counts         (store_counts),
    .header_pose    (header_pose),
    .header_tag     (header_tag),
    .free           (store_free),
    .rejected       (keyframe_rejected),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .bist_ce        (bist_ram_ce),
    .bist_we        (bist_ram_we),
    .bist_addr      (bist_ram_addr),
    .bist_wdata     (bist_ram_wdata),
    .bist_rdata     (bist_ram_rdata)
  );

  // arithmetic unit
  logic                  switch_begin;
  logic                  record_valid;
  logic [77:0]           record;
  logic [1:0]            record_camera;
  logic                  record_ready;
  logic                  row_valid;
  logic [127:0]          row;
  logic [1:0]            row_camera;
  logic                  rows_idle;
  logic                  solve_start;
  logic                  solve_done;
  logic                  solve_degenerate;
  logic                  load_pose;
  logic                  warp_start;
  logic                  update_start;
  logic [3:0][5:0][41:0] gradients;
  logic                  warp_valid;
  logic [1:0]            warp_camera;
  logic [1:0]            warp_beat;
  logic [127:0]          warp_data;
  logic                  warps_done;
  logic [191:0]          rig_pose;

  trk_arith u_arith (
    .clk                (core_clk),
    .rst_n              (core_rst_q),
    .scan_en            (scan_en),
    .camera_intrinsics  (camera_intrinsics),
    .camera_rotation    (camera_rotation),
    .camera_translation (camera_translation),
    .damping            (damping),
    .pivot_floor        (pivot_floor),
    .jac_shift          (jac_shift),
    .huber              (huber),
    .precompute_start   (precompute_start),
    .precompute_done    (precompute_done),
    .switch_begin       (switch_begin),
    .record_valid       (record_valid),
    .record             (record),
    .record_camera      (record_camera),
    .record_ready       (record_ready),
    .row_valid          (row_valid),
    .row                (row),
    .row_camera         (row_camera),
    .rows_idle          (rows_idle),
    .solve_start        (solve_start),
    .solve_done         (solve_done),
    .degenerate         (solve_degenerate),
    .load_pose          (load_pose),
    .header_pose        (header_pose),
    .warp_start         (warp_start),
    .update_start       (update_start),
    .gradients          (gradients),
    .warp_valid         (warp_valid),
    .warp_camera        (warp_camera),
    .warp_beat          (warp_beat),
    .warp_data          (warp_data),
    .warps_done         (warps_done),
    .pose               (rig_pose)
  );

  // keyframe switch
  logic            row_write;
  logic [8:0]      row_index;
  logic [3:0][9:0] active_counts;

  trk_switch_control u_switch (
    .clk              (core_clk),
    .rst_n            (core_rst_q),
    .scan_en          (scan_en),
    .running          (running),
    .tracking         (tracking),
    .clear            (bist_clear),
    .status_clear     (status_clear),
    .store_full       (store_full),
    .store_counts     (store_counts),
    .header_tag       (header_tag),
    .store_free       (store_free),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .switch_begin     (switch_begin),
    .record_valid     (record_valid),
    .record           (record),
    .record_camera    (record_camera),
    .record_ready     (record_ready),
    .row_valid        (row_valid),
    .row_camera       (row_camera),
    .rows_idle        (rows_idle),
    .solve_start      (solve_start),
    .solve_done       (solve_done),
    .solve_degenerate (solve_degenerate),
    .load_pose        (load_pose),
    .row_write        (row_write),
    .row_index        (row_index),
    .busy             (switch_busy),
    .keyframe_active  (keyframe_active),
    .degenerate       (degenerate),
    .active_counts    (active_counts),
    .active_tag       (active_tag)
  );

  // partitions' uplinks
  logic [3:0]       ul_valid;
  logic [3:0]       ul_last;
  logic [3:0][63:0] ul_data;
  logic [3:0]       frame_held;
  logic [3:0][7:0]  frame_number;
  logic [3:0]       gradient_done;
  logic [3:0][47:0] partition_cost;
  logic [3:0][9:0]  partition_count;
  logic [3:0]       bist_result;
  logic [3:0][7:0]  partition_bist_fail;

  for (genvar camera = 0; camera < 4; camera++) begin : g_uplink
    trk_uplink_receive u_uplink (
      .clk           (core_clk),
      .rst_n         (core_rst_q),
      .scan_en       (scan_en),
      .ul_valid      (ul_valid[camera]),
      .ul_last       (ul_last[camera]),
      .ul_data       (ul_data[camera]),
      .frame_held    (frame_held[camera]),
      .frame_number  (frame_number[camera]),
      .gradient_done (gradient_done[camera]),
      .gradient      (gradients[camera]),
      .cost          (partition_cost[camera]),
      .count         (partition_count[camera]),
      .bist_result   (bist_result[camera]),
      .bist_fail     (partition_bist_fail[camera])
    );
  end

  // frames
  logic       warp_write;
  logic [3:0] start_request;
  logic [3:0] release_request;
  logic       pose_full;
  logic       pose_load;

  trk_frame_control u_frame (
    .clk             (core_clk),
    .rst_n           (core_rst_q),
    .scan_en         (scan_en),
    .running         (running),
    .keyframe_active (keyframe_active),
    .store_full      (store_full),
    .switch_busy     (switch_busy),
    .bist_active     (bist_active),
    .clear           (bist_clear),
    .status_clear    (status_clear),
    .iterations      (iterations),
    .frame_held      (frame_held),
    .frame_number    (frame_number),
    .gradient_done   (gradient_done),
    .cost            (partition_cost),
    .count           (partition_count),
    .warp_start      (warp_start),
    .update_start    (update_start),
    .warp_valid      (warp_valid),
    .warp_camera     (warp_camera),
    .warp_beat       (warp_beat),
    .warps_done      (warps_done),
    .warp_write      (warp_write),
    .start_request   (start_request),
    .release_request (release_request),
    .pose_full       (pose_full),
    .pose_load       (pose_load),
    .tracking        (tracking),
    .frame_realigned (frame_realigned),
    .frames_tracked  (frames_tracked),
    .last_frame      (last_frame),
    .cost_status     (cost_status),
    .count_total     (count_total),
    .update_max      (update_max)
  );

  trk_pose_port u_pose_port (
    .clk        (core_clk),
    .port_open  (core_rst_sync_n),
    .scan_en    (scan_en),
    .load       (pose_load),
    .pose       (rig_pose),
    .tag        (active_tag),
    .full       (pose_full),
    .pose_data  (pose_data),
    .pose_tag   (pose_tag),
    .pose_valid (pose_valid),
    .pose_ready (pose_ready)
  );

  // bist
  logic downlink_bist;

  trk_bist_control u_bist (
    .clk              (core_clk),
    .rst_n            (core_rst_q),
    .stopped          (stopped),
    .run              (run),
    .request          (bist_request),
    .status_clear     (status_clear),
    .partition_result (bist_result),
    .partition_fail   (partition_bist_fail),
    .active           (bist_active),
    .downlink_bist    (downlink_bist),
    .clear            (bist_clear),
    .ram_ce           (bist_ram_ce),
    .ram_we           (bist_ram_we),
    .ram_addr         (bist_ram_addr),
    .ram_wdata        (bist_ram_wdata),
    .ram_rdata        (bist_ram_rdata),
    .taken            (bist_taken),
    .done             (bist_done),
    .fail             (bist_fail),
    .fail_bits        (bist_fail_bits)
  );

  // downlink
  logic [3:0]   dl_valid;
  logic [9:0]   dl_addr;
  logic [127:0] dl_data;

  trk_downlink u_downlink (
    .clk             (core_clk),
    .rst_n           (core_rst_q),
    .scan_en         (scan_en),
    .row_write       (row_write),
    .row_camera      (row_camera),
    .row_index       (row_index),
    .row_data        (row),
    .warp_write      (warp_write),
    .warp_camera     (warp_camera),
    .warp_beat       (warp_beat),
    .warp_data       (warp_data),
    .start_request   (start_request),
    .start_count     (active_counts),
    .release_request (release_request),
    .bist_request    (downlink_bist),
    .dl_valid        (dl_valid),
    .dl_addr         (dl_addr),
    .dl_data         (dl_data)
  );

  // feature streams, masked on both sides alike while the partitions enter reset and during bist
  // Each camera has a mask register of its own, so that every ready leaves a flop beside its own pins.
  logic             streams_open;
  logic [3:0][63:0] pin_data;
  logic [3:0][7:0]  pin_frame;
  logic [3:0]       pin_last;
  logic [3:0]       pin_valid;
  logic [3:0]       pin_ready;
  logic [3:0][63:0] cam_data;
  logic [3:0][7:0]  cam_frame;
  logic [3:0]       cam_last;
  logic [3:0]       cam_valid;
  logic [3:0]       cam_ready;
  logic [4:0][7:0]  ring_chain;

  assign streams_open = core_rst_sync_n && !bist_active;

  assign pin_data = {cam3_data, cam2_data, cam1_data, cam0_data};
  assign pin_frame = {cam3_frame, cam2_frame, cam1_frame, cam0_frame};
  assign pin_last = {cam3_last, cam2_last, cam1_last, cam0_last};
  assign pin_valid = {cam3_valid, cam2_valid, cam1_valid, cam0_valid};
  assign cam0_ready = pin_ready[0];
  assign cam1_ready = pin_ready[1];
  assign cam2_ready = pin_ready[2];
  assign cam3_ready = pin_ready[3];

  // register slices at the foot of every stream: cam1 and cam3 climb a channel, and cam0's and cam2's ready
  // left a partition register with no top register between it and the pin, which missed by up to 47 ps on the
  // router's extraction of the first routed top
  localparam logic [3:0] SLICED = 4'b1111;

  for (genvar camera = 0; camera < 4; camera++) begin : g_stream
    if (SLICED[camera]) begin : g_slice
      logic cam_open;
      logic slice_ready;
      logic unused_empty;

      // The mask also closes a cycle after the partition's ready falls, so that a partition holding a frame keeps
      // the pin's ready low as it did without the slice. A full slice or one in reset takes the partition as open,
      // because its own ready is low then and the pin must still open in the fourth cycle after the core reset.
      always_ff @(posedge core_clk) begin
        cam_open <= streams_open && (cam_ready[camera] || !slice_ready);
      end

      assign pin_ready[camera] = slice_ready && cam_open;

      // The slice leaves reset with the partitions' extra stage. Closing the pin for bist leaves its beats in
      // place, and the partition takes them when it opens again, as it does with its own port registers.
      trk_stream_slice #(
        .WIDTH (73)
      ) u_slice (
        .clk       (core_clk),
        .rst_n     (core_rst_q),
        .in_valid  (pin_valid[camera] && cam_open),
        .in_ready  (slice_ready),
        .in_data   ({pin_data[camera], pin_frame[camera], pin_last[camera]}),
        .out_valid (cam_valid[camera]),
        .out_ready (cam_ready[camera]),
        .out_data  ({cam_data[camera], cam_frame[camera], cam_last[camera]}),
        .empty     (unused_empty)
      );
    end else begin : g_direct
      logic cam_open;

      always_ff @(posedge core_clk) begin
        cam_open <= streams_open;
      end

      assign cam_data[camera] = pin_data[camera];
      assign cam_frame[camera] = pin_frame[camera];
      assign cam_last[camera] = pin_last[camera];
      assign cam_valid[camera] = pin_valid[camera] && cam_open;
      assign pin_ready[camera] = cam_ready[camera] && cam_open;
    end
  end

  assign ring_chain[0] = ring_to_cam0;

  trk_cam u_cam0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .cam_data   (cam_data[0]),
    .cam_frame  (cam_frame[0]),
    .cam_last   (cam_last[0]),
    .cam_valid  (cam_valid[0]),
    .cam_ready  (cam_ready[0]),
    .dl_valid   (dl_valid[0]),
    .dl_addr    (dl_addr),
    .dl_data    (dl_data),
    .ul_valid   (ul_valid[0]),
    .ul_last    (ul_last[0]),
    .ul_data    (ul_data[0]),
    .ring_in    (ring_chain[0]),
    .ring_out   (ring_chain[1])
  );

  trk_cam u_cam1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .cam_data   (cam_data[1]),
    .cam_frame  (cam_frame[1]),
    .cam_last   (cam_last[1]),
    .cam_valid  (cam_valid[1]),
    .cam_ready  (cam_ready[1]),
    .dl_valid   (dl_valid[1]),
    .dl_addr    (dl_addr),
    .dl_data    (dl_data),
    .ul_valid   (ul_valid[1]),
    .ul_last    (ul_last[1]),
    .ul_data    (ul_data[1]),
    .ring_in    (ring_chain[1]),
    .ring_out   (ring_chain[2])
  );

  trk_cam u_cam2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .cam_data   (cam_data[2]),
    .cam_frame  (cam_frame[2]),
    .cam_last   (cam_last[2]),
    .cam_valid  (cam_valid[2]),
    .cam_ready  (cam_ready[2]),
    .dl_valid   (dl_valid[2]),
    .dl_addr    (dl_addr),
    .dl_data    (dl_data),
    .ul_valid   (ul_valid[2]),
    .ul_last    (ul_last[2]),
    .ul_data    (ul_data[2]),
    .ring_in    (ring_chain[2]),
    .ring_out   (ring_chain[3])
  );

  trk_cam u_cam3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .cam_data   (cam_data[3]),
    .cam_frame  (cam_frame[3]),
    .cam_last   (cam_last[3]),
    .cam_valid  (cam_valid[3]),
    .cam_ready  (cam_ready[3]),
    .dl_valid   (dl_valid[3]),
    .dl_addr    (dl_addr),
    .dl_data    (dl_data),
    .ul_valid   (ul_valid[3]),
    .ul_last    (ul_last[3]),
    .ul_data    (ul_data[3]),
    .ring_in    (ring_chain[3]),
    .ring_out   (ring_chain[4])
  );

  assign ring_out = ring_chain[4];

  // top chains are stitched after synthesis
  logic [2:0] unused_scan_in;

  assign unused_scan_in = scan_in[18:16];
  assign scan_out[18:16] = 3'd0;

endmodule
