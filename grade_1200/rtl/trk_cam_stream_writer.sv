module trk_cam_stream_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         loading,
  input  logic         take,
  input  logic [63:0]  beat_data,
  input  logic         beat_last,
  output logic         final_beat,
  output logic [5:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [127:0] write_data
);

  localparam logic [11:0] BEFORE_FINAL_BEAT = 12'd2998;

  // beat, bank and address counters
  logic [11:0] beat_index;
  logic [2:0]  tile_bank;
  logic [7:0]  tile_address;
  logic        odd_beat;
  logic        frame_end;

  assign odd_beat = beat_index[0];
  assign frame_end = beat_last || final_beat;

  // final_beat is set while beat_index is 2999
  // The counters clear while the frame state is not LOAD, which a reset forces, so they take no reset
  // of their own and the reset stays off these long paths.
  always_ff @(posedge clk) begin
    if (!loading) begin
      beat_index <= 12'd0;
      final_beat <= 1'b0;
      tile_bank <= 3'd0;
      tile_address <= 8'd0;
    end else if (take) begin
      if (frame_end) begin
        beat_index <= 12'd0;
        final_beat <= 1'b0;
        tile_bank <= 3'd0;
        tile_address <= 8'd0;
      end else begin
        beat_index <= beat_index + 12'd1;
        final_beat <= beat_index == BEFORE_FINAL_BEAT;
        if (odd_beat) begin
          if (tile_bank == 3'd5) begin
            tile_bank <= 3'd0;
            tile_address <= tile_address + 8'd1;
          end else begin
            tile_bank <= tile_bank + 3'd1;
          end
        end
      end
    end
  end

  // tile word, the even beat in the low half
  // The write leaves from registers one cycle after the odd beat, because the banks stand at the far
  // edge of the partition from the stream pins.
  logic        even_take;
  logic        odd_take;
  logic [63:0] low_half;
  logic [63:0] high_half;
  logic        even_clk;
  logic        odd_clk;

  assign even_take = loading && take && !odd_beat;
  assign odd_take = loading && take && odd_beat;

  trk_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_take),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  trk_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd_take),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    low_half <= beat_data;
  end

  always_ff @(posedge odd_clk) begin
    high_half <= beat_data;
    write_address <= tile_address;
  end

  assign write_data = {high_half, low_half};

  // bank strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 6'd0;
    end else begin
      for (int bank = 0; bank < 6; bank++) begin
        write_bank[bank] <= odd_take && tile_bank == 3'(bank);
      end
    end
  end

endmodule
