`timescale 1ns/1ps
// The top driven by the inputs that glitch_capture wrote in another run, from time zero.
module glitch_replay;
  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic [63:0]  cam_data [4];
  logic [7:0]   cam_frame [4];
  logic [3:0]   cam_last;
  logic [3:0]   cam_valid;
  wire  [3:0]   cam_ready;
  logic [77:0]  rec_data;
  logic [1:0]   rec_cam;
  logic         rec_head;
  logic         rec_last;
  logic         rec_valid;
  wire          rec_ready;
  wire  [191:0] pose_data;
  wire  [7:0]   pose_tag;
  wire          pose_valid;
  logic         pose_ready;
  logic [7:0]   ring_in;
  wire  [7:0]   ring_out;
  logic         scan_en;
  logic [18:0]  scan_in;
  wire  [18:0]  scan_out;
  logic [411:0] inputs;
  string        path;
  int           file;
  longint       stamp;
  int           changes;

  seoul_trk dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .cam0_data(cam_data[0]),
    .cam0_frame(cam_frame[0]),
    .cam0_last(cam_last[0]),
    .cam0_valid(cam_valid[0]),
    .cam0_ready(cam_ready[0]),
    .cam1_data(cam_data[1]),
    .cam1_frame(cam_frame[1]),
    .cam1_last(cam_last[1]),
    .cam1_valid(cam_valid[1]),
    .cam1_ready(cam_ready[1]),
    .cam2_data(cam_data[2]),
    .cam2_frame(cam_frame[2]),
    .cam2_last(cam_last[2]),
    .cam2_valid(cam_valid[2]),
    .cam2_ready(cam_ready[2]),
    .cam3_data(cam_data[3]),
    .cam3_frame(cam_frame[3]),
    .cam3_last(cam_last[3]),
    .cam3_valid(cam_valid[3]),
    .cam3_ready(cam_ready[3]),
    .rec_data(rec_data),
    .rec_cam(rec_cam),
    .rec_head(rec_head),
    .rec_last(rec_last),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .pose_data(pose_data),
    .pose_tag(pose_tag),
    .pose_valid(pose_valid),
    .pose_ready(pose_ready),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  glitch_dump glitch_dump ();

  initial begin
    if (!$value$plusargs("glitch_replay=%s", path)) begin
      $fatal(1, "+glitch_replay is needed");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    changes = 0;
    while ($fscanf(file, "%d %h\n", stamp, inputs) == 2) begin
      if (stamp * 1.0e-3 < $realtime) begin
        $fatal(1, "the capture goes back in time at %0d ps", stamp);
      end
      #(stamp * 1.0e-3 - $realtime);
      {core_clk, ring_clk, core_rst_n, ring_rst_n,
       cam_data[0], cam_frame[0], cam_last[0], cam_valid[0],
       cam_data[1], cam_frame[1], cam_last[1], cam_valid[1],
       cam_data[2], cam_frame[2], cam_last[2], cam_valid[2],
       cam_data[3], cam_frame[3], cam_last[3], cam_valid[3],
       rec_data, rec_cam, rec_head, rec_last, rec_valid, pose_ready, ring_in, scan_en, scan_in} = inputs;
      changes++;
    end
    // the run ends in glitch_dump after the last window, which the capture must reach
    if (stamp * 1.0e-3 < glitch_dump.to_ns[glitch_dump.to_ns.size() - 1]) begin
      $fatal(1, "the capture ended at %0d ps after %0d changes, before the last window", stamp, changes);
    end
  end
endmodule
