`timescale 1ns/1ps
// Writes every change of the top's inputs, clocks included, with its time in ps, for a replay
// that drives exactly the same values into another run.
module glitch_capture;
  string path;
  int    file;
  wire [411:0] inputs = {tb_seoul_trk.core_clk, tb_seoul_trk.ring_clk, tb_seoul_trk.core_rst_n,
    tb_seoul_trk.ring_rst_n,
    tb_seoul_trk.cam_data[0], tb_seoul_trk.cam_frame[0], tb_seoul_trk.cam_last[0], tb_seoul_trk.cam_valid[0],
    tb_seoul_trk.cam_data[1], tb_seoul_trk.cam_frame[1], tb_seoul_trk.cam_last[1], tb_seoul_trk.cam_valid[1],
    tb_seoul_trk.cam_data[2], tb_seoul_trk.cam_frame[2], tb_seoul_trk.cam_last[2], tb_seoul_trk.cam_valid[2],
    tb_seoul_trk.cam_data[3], tb_seoul_trk.cam_frame[3], tb_seoul_trk.cam_last[3], tb_seoul_trk.cam_valid[3],
    tb_seoul_trk.rec_data, tb_seoul_trk.rec_cam, tb_seoul_trk.rec_head, tb_seoul_trk.rec_last,
    tb_seoul_trk.rec_valid, tb_seoul_trk.pose_ready, tb_seoul_trk.ring_in, tb_seoul_trk.scan_en,
    tb_seoul_trk.scan_in};

  initial begin
    if ($value$plusargs("glitch_capture=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $fatal(1, "cannot write %s", path);
      end
    end
  end

  always @(inputs) begin
    if (file != 0) begin
      $fwrite(file, "%0d %h\n", longint'($realtime * 1000.0), inputs);
    end
  end
endmodule

bind tb_seoul_trk glitch_capture glitch_capture ();
