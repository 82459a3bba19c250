module trk_cam_stream_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] cam_data,
  input  logic [7:0]  cam_frame,
  input  logic        cam_last,
  input  logic        cam_valid,
  output logic        cam_ready,
  input  logic        open,
  input  logic        open_next,
  output logic        take,
  output logic [63:0] beat_data,
  output logic [7:0]  beat_frame,
  output logic        beat_last
);

  // port registers
  logic        port_valid;
  logic [63:0] port_data;
  logic [7:0]  port_frame;
  logic        port_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cam_valid && cam_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= cam_data;
    port_frame <= cam_frame;
    port_last <= cam_last;
  end

  // skid buffer
  // Ready is registered, so one beat can still arrive after the writer closes. It waits here, older
  // than any beat in the port registers, and ready stays low until it has been taken.
  logic        beat_valid;
  logic        skid_valid;
  logic        skid_select;
  logic        skid_valid_next;
  logic        skid_load;
  logic        skid_clk;
  logic [63:0] skid_data;
  logic [7:0]  skid_frame;
  logic        skid_last;

  assign beat_valid = skid_valid || port_valid;
  assign beat_data = skid_select ? skid_data : port_data;
  assign beat_frame = skid_select ? skid_frame : port_frame;
  assign beat_last = skid_valid ? skid_last : port_last;
  assign take = open && beat_valid;

  assign skid_load = port_valid && (skid_valid ? take : !take);
  assign skid_valid_next = skid_valid ? !take || port_valid : port_valid && !take;

  // a copy of skid_valid drives the wide data select, so that the control paths stay light
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_select <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      skid_select <= skid_valid_next;
    end
  end

  trk_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= port_data;
    skid_frame <= port_frame;
    skid_last <= port_last;
  end

  // ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cam_ready <= 1'b0;
    end else begin
      cam_ready <= open_next && !skid_valid_next;
    end
  end

endmodule
