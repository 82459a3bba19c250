module trk_sampler #(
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
  input  logic [9:0]           pixel_count,
  output logic [1:0]           row_ce,
  output logic [1:0][7:0]      row_addr,
  input  logic [1:0]           row_stall,
  input  logic [1:0][127:0]    row_rdata,
  output logic [5:0]           feature_ce,
  output logic [5:0][7:0]      feature_addr,
  input  logic [5:0][127:0]    feature_rdata,
  output logic                 busy,
  output logic                 phase_active,
  output logic                 done,
  output logic [5:0][41:0]     gradient,
  output logic [47:0]          cost,
  output logic [9:0]           count
);

  // phase control
  logic             running;
  logic             sampling;
  logic             finished;
  logic [9:0]       pixels;
  logic [9:0]       completed;
  logic [LANES-1:0] finishing;
  logic [9:0]       completed_next;
  logic             begin_run;

  assign begin_run = start && !running;

  always_comb begin
    completed_next = completed;
    for (int lane = 0; lane < LANES; lane++) begin
      completed_next = completed_next + 10'(finishing[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      sampling  <= 1'b0;
      finished  <= 1'b0;
      pixels    <= '0;
      completed <= '0;
    end else if (begin_run) begin
      running   <= 1'b1;
      sampling  <= pixel_count != '0;
      finished  <= pixel_count == '0;
      pixels    <= pixel_count;
      completed <= '0;
    end else begin
      finished  <= sampling && completed_next == pixels;
      completed <= completed_next;
      if (sampling && completed_next == pixels) begin
        sampling <= 1'b0;
      end
      if (finished) begin
        running <= 1'b0;
      end
    end
  end

  assign busy         = running;
  assign phase_active = sampling;
  assign done         = finished;

  // lanes
  logic [LANES-1:0]                 read_enable;
  logic [LANES-1:0][9:0]            read_index;
  logic [LANES-1:0]                 read_stall;
  logic [LANES-1:0][127:0]          read_data;
  logic [LANES-1:0][9:0]            row_count;
  logic [LANES-1:0][1:0]            occupied;
  logic [LANES-1:0][1:0][5:0]       used;
  logic [LANES-1:0][1:0][5:0][7:0]  address;
  logic [LANES-1:0][1:0]            grant;
  logic [LANES-1:0]                 sample_slot;
  logic [LANES-1:0]                 sample_valid;
  logic [LANES-1:0][16:0]           psi;
  logic [LANES-1:0][16:0]           residual;
  logic [LANES-1:0][83:0]           jacobian;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    trk_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .rotation      (rotation),
      .translation   (translation),
      .intrinsics    (intrinsics),
      .huber         (huber),
      .start         (begin_run),
      .active        (sampling),
      .row_count     (row_count[lane]),
      .read_enable   (read_enable[lane]),
      .read_index    (read_index[lane]),
      .read_stall    (read_stall[lane]),
      .read_data     (read_data[lane]),
      .occupied      (occupied[lane]),
      .used          (used[lane]),
      .address       (address[lane]),
      .grant         (grant[lane]),
      .feature_rdata (feature_rdata),
      .sample_slot   (sample_slot[lane]),
      .sample_valid  (sample_valid[lane]),
      .psi           (psi[lane]),
      .residual      (residual[lane]),
      .jacobian      (jacobian[lane])
    );
  end

  // row banks: row i lies in bank i mod 2 at address i div 2
  if (LANES == 1) begin : one_lane
    // the lane reads the two banks in turn
    logic data_bank;

    always_ff @(posedge clk) begin
      data_bank <= read_index[0][0];
    end

    assign row_count[0]  = pixels;
    assign row_ce        = {read_enable[0] && read_index[0][0], read_enable[0] && !read_index[0][0]};
    assign row_addr[0]   = read_index[0][8:1];
    assign row_addr[1]   = read_index[0][8:1];
    assign read_stall[0] = row_stall[read_index[0][0]];
    assign read_data[0]  = row_rdata[data_bank];
  end else begin : two_lanes
    // lane k samples the rows of bank k
    assign row_count[0] = (pixels + 10'd1) >> 1;
    assign row_count[1] = pixels >> 1;

    for (genvar lane = 0; lane < 2; lane++) begin : banks
      assign row_ce[lane]     = read_enable[lane];
      assign row_addr[lane]   = read_index[lane][7:0];
      assign read_stall[lane] = row_stall[lane];
      assign read_data[lane]  = row_rdata[lane];
    end
  end

  // feature banks
  trk_bank_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .occupied     (occupied),
    .used         (used),
    .address      (address),
    .grant        (grant),
    .feature_ce   (feature_ce),
    .feature_addr (feature_addr)
  );

  // sums
  trk_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (begin_run),
    .valid_in        (sample_slot),
    .sample_valid_in (sample_valid),
    .psi             (psi),
    .residual        (residual),
    .jacobian        (jacobian),
    .finishing       (finishing),
    .gradient        (gradient),
    .cost            (cost),
    .count           (count)
  );

endmodule
