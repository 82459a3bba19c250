module trk_gather (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                issued_valid,
  input  logic                sample_valid_in,
  input  logic [3:0][5:0]     texel_bank,
  input  logic [3:0][3:0]     texel_byte,
  input  logic [3:0]          weight_x_in,
  input  logic [3:0]          weight_y_in,
  input  logic [91:0]         payload_in,
  input  logic [5:0][127:0]   feature_rdata,
  output logic                valid_out,
  output logic                sample_valid_out,
  output logic [3:0][7:0]     texel,
  output logic [3:0]          weight_x_out,
  output logic [3:0]          weight_y_out,
  output logic [91:0]         payload_out
);

  // read cycle: the request went to the banks at the last edge
  logic            read_valid;
  logic            read_sample_valid;
  logic [3:0][5:0] read_bank;
  logic [3:0][3:0] read_byte;
  logic [3:0]      read_weight_x;
  logic [3:0]      read_weight_y;
  logic [91:0]     read_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_sample_valid <= sample_valid_in;
    read_bank         <= texel_bank;
    read_byte         <= texel_byte;
    read_weight_x     <= weight_x_in;
    read_weight_y     <= weight_y_in;
    read_payload      <= payload_in;
  end

  // word and byte select
  logic [3:0][7:0] selected;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      selected[index] = '0;
      for (int bank = 0; bank < 6; bank++) begin
        if (read_bank[index][bank]) begin
          selected[index] = selected[index] | feature_rdata[bank][8*read_byte[index] +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_valid_out <= read_valid && read_sample_valid;
    texel            <= selected;
    weight_x_out     <= read_weight_x;
    weight_y_out     <= read_weight_y;
    payload_out      <= read_payload;
  end

endmodule
