module trk_cam_downlink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         dl_valid,
  input  logic [9:0]   dl_addr,
  input  logic [127:0] dl_data,
  input  logic         sampling,
  output logic [1:0]   row_write,
  output logic [7:0]   row_address,
  output logic [127:0] row_data,
  output logic [161:0] rotation,
  output logic [53:0]  translation,
  output logic [95:0]  intrinsics,
  output logic [15:0]  huber,
  output logic         command_start,
  output logic [9:0]   command_count,
  output logic         command_release,
  output logic         command_bist
);

  localparam logic [9:0] ADDR_WARP0 = 10'h200;
  localparam logic [9:0] ADDR_WARP1 = 10'h201;
  localparam logic [9:0] ADDR_WARP2 = 10'h202;
  localparam logic [9:0] ADDR_START = 10'h203;
  localparam logic [9:0] ADDR_RELEASE = 10'h204;
  localparam logic [9:0] ADDR_BIST = 10'h205;

  // port registers
  logic         beat_valid;
  logic [9:0]   beat_addr;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= dl_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_addr <= dl_addr;
    beat_data <= dl_data;
  end

  // rows go straight to the row banks
  assign row_write[0] = beat_valid && !beat_addr[9] && !beat_addr[0];
  assign row_write[1] = beat_valid && !beat_addr[9] && beat_addr[0];
  assign row_address = beat_addr[8:1];
  assign row_data = beat_data;

  // warp registers
  // Warp beats that arrive while the sampler runs are dropped, because its warp inputs must hold
  // from start to done.
  logic [2:0]   warp_load;
  logic [2:0]   warp_clk;
  logic [107:0] warp_beat0;
  logic [107:0] warp_beat1;
  logic [111:0] warp_beat2;

  assign warp_load[0] = beat_valid && beat_addr == ADDR_WARP0 && !sampling;
  assign warp_load[1] = beat_valid && beat_addr == ADDR_WARP1 && !sampling;
  assign warp_load[2] = beat_valid && beat_addr == ADDR_WARP2 && !sampling;

  for (genvar beat = 0; beat < 3; beat++) begin : g_warp_gate
    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (warp_load[beat]),
      .test_enable (scan_en),
      .gated_clk   (warp_clk[beat])
    );
  end

  always_ff @(posedge warp_clk[0]) begin
    warp_beat0 <= beat_data[107:0];
  end

  always_ff @(posedge warp_clk[1]) begin
    warp_beat1 <= beat_data[107:0];
  end

  always_ff @(posedge warp_clk[2]) begin
    warp_beat2 <= beat_data[111:0];
  end

  assign rotation = {warp_beat1[53:0], warp_beat0};
  assign translation = warp_beat1[107:54];
  assign intrinsics = warp_beat2[95:0];
  assign huber = warp_beat2[111:96];

  // commands
  assign command_start = beat_valid && beat_addr == ADDR_START;
  assign command_count = beat_data[9:0];
  assign command_release = beat_valid && beat_addr == ADDR_RELEASE;
  assign command_bist = beat_valid && beat_addr == ADDR_BIST;

endmodule
