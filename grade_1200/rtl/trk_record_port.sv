module trk_record_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        scan_en,
  input  logic [77:0] rec_data,
  input  logic [1:0]  rec_cam,
  input  logic        rec_head,
  input  logic        rec_last,
  input  logic        rec_valid,
  output logic        rec_ready,
  output logic        beat_valid,
  output logic [77:0] beat_data,
  output logic [1:0]  beat_cam,
  output logic        beat_head,
  output logic        beat_last,
  input  logic        accepting,
  input  logic        accepting_next
);

  // pin registers
  logic [81:0] pin_beat;
  logic        pin_valid;
  logic        pin_ready;
  logic        ready;
  logic        taken;

  always_ff @(posedge clk) begin
    pin_beat <= {rec_cam, rec_head, rec_last, rec_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= rec_valid;
      pin_ready <= rec_ready;
    end
  end

  assign taken = pin_valid && pin_ready;

  assign rec_ready = ready;

  // skid register
  logic [81:0] skid_beat;
  logic        skid_valid;
  logic        skid_load;
  logic        skid_valid_next;
  logic        skid_clk;

  assign skid_load = taken && (skid_valid || !accepting);
  assign skid_valid_next = skid_valid ? (!accepting || taken) : (taken && !accepting);

  trk_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= pin_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // ready stays low while the skid register is full, which leaves at most one beat in flight behind it
  // port_open falls a cycle ahead of rst_n and closes the port before the reset reaches the logic behind it
  always_ff @(posedge clk) begin
    ready <= port_open && accepting_next && !skid_valid_next;
  end

  // oldest beat first
  assign beat_valid = skid_valid || taken;
  assign {beat_cam, beat_head, beat_last, beat_data} = skid_valid ? skid_beat : pin_beat;

endmodule
