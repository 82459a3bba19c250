module trk_downlink (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            row_write,
  input  logic [1:0]      row_camera,
  input  logic [8:0]      row_index,
  input  logic [127:0]    row_data,
  input  logic            warp_write,
  input  logic [1:0]      warp_camera,
  input  logic [1:0]      warp_beat,
  input  logic [127:0]    warp_data,
  input  logic [3:0]      start_request,
  input  logic [3:0][9:0] start_count,
  input  logic [3:0]      release_request,
  input  logic            bist_request,
  output logic [3:0]      dl_valid,
  output logic [9:0]      dl_addr,
  output logic [127:0]    dl_data
);

  localparam logic [9:0] ADDR_WARP = 10'h200;
  localparam logic [9:0] ADDR_START = 10'h203;
  localparam logic [9:0] ADDR_RELEASE = 10'h204;
  localparam logic [9:0] ADDR_BIST = 10'h205;

  // commands wait for a cycle without rows or warp beats, which never stall
  logic [3:0] start_pending;
  logic [3:0] release_pending;
  logic       bist_pending;
  logic [3:0] start_all;
  logic [3:0] release_all;
  logic       bist_all;
  logic [3:0] start_sent;
  logic [1:0] start_camera;
  logic       release_sent;
  logic       bist_sent;
  logic       stream;

  assign start_all = start_pending | start_request;
  assign release_all = release_pending | release_request;
  assign bist_all = bist_pending | bist_request;
  assign stream = row_write || warp_write;

  always_comb begin
    start_camera = 2'd0;
    for (int camera = 3; camera >= 0; camera--) begin
      if (start_all[camera]) begin
        start_camera = 2'(camera);
      end
    end
  end

  assign start_sent = stream || start_all == 4'd0 ? 4'd0 : 4'd1 << start_camera;
  assign release_sent = !stream && start_all == 4'd0 && release_all != 4'd0;
  assign bist_sent = !stream && start_all == 4'd0 && release_all == 4'd0 && bist_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 4'd0;
      release_pending <= 4'd0;
      bist_pending <= 1'b0;
    end else begin
      start_pending <= start_all & ~start_sent;
      release_pending <= release_sent ? 4'd0 : release_all;
      bist_pending <= bist_all && !bist_sent;
    end
  end

  // beat select
  logic [3:0]   valid_next;
  logic [9:0]   addr_next;
  logic [127:0] data_next;

  always_comb begin
    valid_next = 4'd0;
    addr_next = 10'd0;
    data_next = 128'd0;
    if (row_write) begin
      valid_next = 4'd1 << row_camera;
      addr_next = {1'b0, row_index};
      data_next = row_data;
    end else if (warp_write) begin
      valid_next = 4'd1 << warp_camera;
      addr_next = ADDR_WARP | {8'd0, warp_beat};
      data_next = warp_data;
    end else if (start_sent != 4'd0) begin
      valid_next = start_sent;
      addr_next = ADDR_START;
      data_next = {118'd0, start_count[start_camera]};
    end else if (release_sent) begin
      valid_next = release_all;
      addr_next = ADDR_RELEASE;
    end else if (bist_sent) begin
      valid_next = 4'hF;
      addr_next = ADDR_BIST;
    end
  end

  // output register at the top side of the channels
  logic beat_clk;

  trk_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (valid_next != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    dl_addr <= addr_next;
    dl_data <= data_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_valid <= 4'd0;
    end else begin
      dl_valid <= valid_next;
    end
  end

endmodule
