module trk_tile_address (
  input  logic                visible,
  input  logic                level,
  input  logic [17:0]         column_fine,
  input  logic [17:0]         line_fine,
  output logic                sample_valid,
  output logic [5:0]          bank_used,
  output logic [5:0][7:0]     bank_address,
  output logic [3:0][5:0]     texel_bank,
  output logic [3:0][3:0]     texel_byte,
  output logic [3:0]          weight_x,
  output logic [3:0]          weight_y
);

  // tile t = 6 * address + bank, split into a part of the tile column and a part of the tile row
  function automatic logic [5:0] split_column(logic [5:0] tile_column);
    logic [2:0] quotient;
    logic [2:0] residue;
    quotient = 3'(tile_column / 6);
    residue  = 3'(tile_column % 6);
    return {quotient, residue};
  endfunction

  function automatic logic [10:0] split_line(logic map_level, logic [4:0] tile_line);
    logic [7:0] base;
    logic [2:0] residue;
    if (map_level) begin
      base    = 8'(200 + 3 * tile_line + (2 * tile_line) / 6);
      residue = 3'((2 * tile_line) % 6);
    end else begin
      base    = 8'(6 * tile_line + (4 * tile_line) / 6);
      residue = 3'((4 * tile_line) % 6);
    end
    return {base, residue};
  endfunction

  // inside the map, with room for the footprint
  logic [16:0] column_limit;
  logic [16:0] line_limit;
  logic        in_map;

  assign column_limit = level ? 17'd1264 : 17'd2544;
  assign line_limit   = level ? 17'd944 : 17'd1904;
  assign in_map       = !column_fine[17] && column_fine[16:0] < column_limit
                     && !line_fine[17] && line_fine[16:0] < line_limit;
  assign sample_valid = visible && in_map;

  assign weight_x = column_fine[3:0];
  assign weight_y = line_fine[3:0];

  // the four texels 00, 10, 01, 11
  logic [3:0][7:0] texel_address;

  for (genvar texel = 0; texel < 4; texel++) begin : texels
    localparam bit DX = 1'(texel % 2);
    localparam bit DY = 1'(texel / 2);

    logic [5:0]  tile_column;
    logic [4:0]  tile_line;
    logic [5:0]  column_part;
    logic [10:0] line_part;
    logic [3:0]  residue;
    logic        wrap;
    logic [2:0]  bank;

    assign tile_column = column_fine[11:6] + 6'(DX && column_fine[5:4] == 2'd3);
    assign tile_line   = line_fine[10:6] + 5'(DY && line_fine[5:4] == 2'd3);
    assign column_part = split_column(tile_column);
    assign line_part   = split_line(level, tile_line);
    assign residue     = column_part[2:0] + line_part[2:0];
    assign wrap        = residue >= 4'd6;
    assign bank        = wrap ? 3'(residue - 4'd6) : residue[2:0];

    assign texel_address[texel] = line_part[10:3] + 8'(column_part[5:3]) + 8'(wrap);
    assign texel_bank[texel]    = 6'b000001 << bank;
    assign texel_byte[texel]    = {line_fine[5:4] + 2'(DY), column_fine[5:4] + 2'(DX)};
  end

  // the footprint seen from each bank, a tile counted twice gives one request
  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      bank_used[bank]    = 1'b0;
      bank_address[bank] = '0;
      for (int texel = 0; texel < 4; texel++) begin
        if (texel_bank[texel][bank]) begin
          bank_used[bank]    = sample_valid;
          bank_address[bank] = bank_address[bank] | texel_address[texel];
        end
      end
    end
  end

endmodule
