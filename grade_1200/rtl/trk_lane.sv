module trk_lane #(
  parameter int LANES = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [161:0]         rotation,
  input  logic [53:0]          translation,
  input  logic [95:0]          intrinsics,
  input  logic [15:0]          huber,
  input  logic                 start,
  input  logic                 active,
  input  logic [9:0]           row_count,
  output logic                 read_enable,
  output logic [9:0]           read_index,
  input  logic                 read_stall,
  input  logic [127:0]         read_data,
  output logic [1:0]           occupied,
  output logic [1:0][5:0]      used,
  output logic [1:0][5:0][7:0] address,
  input  logic [1:0]           grant,
  input  logic [5:0][127:0]    feature_rdata,
  output logic                 sample_slot,
  output logic                 sample_valid,
  output logic [16:0]          psi,
  output logic [16:0]          residual,
  output logic [83:0]          jacobian
);

  // with two lanes the pipeline ahead of the issue window holds on a registered advance
  localparam bit HOLD    = LANES > 1;
  localparam int PAYLOAD = 92 + 4 + 4 + 16 + 24 + 1;

  logic advance;

  // row reads: a read whose data arrives while the pipeline holds is repeated
  logic [9:0] next_row;
  logic       pending;
  logic       take;

  assign take        = pending && advance;
  assign read_index  = next_row + 10'(take);
  assign read_enable = active && read_index < row_count;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      next_row <= '0;
      pending  <= 1'b0;
    end else begin
      next_row <= read_index;
      pending  <= read_enable && !read_stall;
    end
  end

  // warp
  logic        warp_valid;
  logic        warp_level;
  logic [40:0] point_x;
  logic [40:0] point_y;
  logic [40:0] point_z;
  logic [91:0] warp_payload;

  trk_warp #(
    .HOLD (HOLD)
  ) u_warp (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .valid_in    (take),
    .row         (read_data),
    .rotation    (rotation),
    .translation (translation),
    .intrinsics  (intrinsics),
    .valid_out   (warp_valid),
    .level_out   (warp_level),
    .point_x     (point_x),
    .point_y     (point_y),
    .point_z     (point_z),
    .payload_out (warp_payload)
  );

  // perspective divide
  logic        divide_valid;
  logic        divide_level;
  logic        visible;
  logic        negative_x;
  logic        negative_y;
  logic [17:0] quotient_x;
  logic [17:0] quotient_y;
  logic [91:0] divide_payload;

  trk_divider #(
    .HOLD (HOLD)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .valid_in    (warp_valid),
    .level_in    (warp_level),
    .point_x     (point_x),
    .point_y     (point_y),
    .point_z     (point_z),
    .payload_in  (warp_payload),
    .valid_out   (divide_valid),
    .level_out   (divide_level),
    .visible     (visible),
    .negative_x  (negative_x),
    .negative_y  (negative_y),
    .quotient_x  (quotient_x),
    .quotient_y  (quotient_y),
    .payload_out (divide_payload)
  );

  // pixel coordinates
  logic        project_valid;
  logic        project_level;
  logic        project_visible;
  logic [17:0] column_fine;
  logic [17:0] line_fine;
  logic [91:0] project_payload;

  trk_project #(
    .HOLD (HOLD)
  ) u_project (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .intrinsics  (intrinsics),
    .valid_in    (divide_valid),
    .level_in    (divide_level),
    .visible_in  (visible),
    .negative_x  (negative_x),
    .negative_y  (negative_y),
    .quotient_x  (quotient_x),
    .quotient_y  (quotient_y),
    .payload_in  (divide_payload),
    .valid_out   (project_valid),
    .level_out   (project_level),
    .visible_out (project_visible),
    .column_fine (column_fine),
    .line_fine   (line_fine),
    .payload_out (project_payload)
  );

  // tiles, banks and bank addresses
  logic            tile_sample_valid;
  logic [5:0]      bank_used;
  logic [5:0][7:0] bank_address;
  logic [3:0][5:0] texel_bank;
  logic [3:0][3:0] texel_byte;
  logic [3:0]      weight_x;
  logic [3:0]      weight_y;

  trk_tile_address u_tile_address (
    .visible      (project_visible),
    .level        (project_level),
    .column_fine  (column_fine),
    .line_fine    (line_fine),
    .sample_valid (tile_sample_valid),
    .bank_used    (bank_used),
    .bank_address (bank_address),
    .texel_bank   (texel_bank),
    .texel_byte   (texel_byte),
    .weight_x     (weight_x),
    .weight_y     (weight_y)
  );

  // issue window
  logic               issued_valid;
  logic [PAYLOAD-1:0] issued_payload;

  trk_issue_window #(
    .HOLD    (HOLD),
    .PAYLOAD (PAYLOAD)
  ) u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .arrive         (project_valid && advance),
    .used_in        (bank_used),
    .address_in     (bank_address),
    .payload_in     ({project_payload, weight_y, weight_x, texel_byte, texel_bank, tile_sample_valid}),
    .grant          (grant),
    .occupied       (occupied),
    .used           (used),
    .address        (address),
    .issued_valid   (issued_valid),
    .issued_payload (issued_payload),
    .advance        (advance)
  );

  // gather
  logic            texel_valid;
  logic            texel_sample_valid;
  logic [3:0][7:0] texel;
  logic [3:0]      texel_weight_x;
  logic [3:0]      texel_weight_y;
  logic [91:0]     texel_payload;

  trk_gather u_gather (
    .clk              (clk),
    .rst_n            (rst_n),
    .issued_valid     (issued_valid),
    .sample_valid_in  (issued_payload[0]),
    .texel_bank       (issued_payload[24:1]),
    .texel_byte       (issued_payload[40:25]),
    .weight_x_in      (issued_payload[44:41]),
    .weight_y_in      (issued_payload[48:45]),
    .payload_in       (issued_payload[140:49]),
    .feature_rdata    (feature_rdata),
    .valid_out        (texel_valid),
    .sample_valid_out (texel_sample_valid),
    .texel            (texel),
    .weight_x_out     (texel_weight_x),
    .weight_y_out     (texel_weight_y),
    .payload_out      (texel_payload)
  );

  // interpolation, residual and Huber weight
  trk_interpolator u_interpolator (
    .clk              (clk),
    .rst_n            (rst_n),
    .huber            (huber),
    .valid_in         (texel_valid),
    .sample_valid_in  (texel_sample_valid),
    .texel            (texel),
    .weight_x         (texel_weight_x),
    .weight_y         (texel_weight_y),
    .payload_in       (texel_payload),
    .valid_out        (sample_slot),
    .sample_valid_out (sample_valid),
    .psi              (psi),
    .residual         (residual),
    .jacobian         (jacobian)
  );

endmodule
