module trk_record_store (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 beat_valid,
  input  logic [77:0]          beat_data,
  input  logic [1:0]           beat_cam,
  input  logic                 beat_head,
  input  logic                 beat_last,
  output logic                 accepting,
  output logic                 accepting_next,
  input  logic                 bist_active,
  input  logic                 clear,
  output logic                 full,
  output logic [3:0][9:0]      counts,
  output logic [191:0]         header_pose,
  output logic [7:0]           header_tag,
  input  logic                 free,
  output logic                 rejected,
  input  logic                 read_enable,
  input  logic [10:0]          read_address,
  output logic                 read_valid,
  output logic [77:0]          read_data,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [10:0]          bist_addr,
  input  logic [38:0]          bist_wdata,
  output logic [1:0][38:0]     bist_rdata
);

  localparam logic [2:0] SEEK = 3'd0;
  localparam logic [2:0] IDLE = 3'd1;
  localparam logic [2:0] HEAD = 3'd2;
  localparam logic [2:0] BODY = 3'd3;
  localparam logic [2:0] DROP = 3'd4;
  localparam logic [2:0] FULL = 3'd5;

  localparam logic [9:0] MAX_RECORDS = 10'd512;

  // acceptance
  logic [2:0] state;
  logic [2:0] state_next;
  logic [1:0] head_count;
  logic       take;
  logic       start;
  logic       header;
  logic       record;
  logic       reject;
  logic [3:0] filled;
  logic       camera_full;

  assign take = beat_valid && accepting;
  assign camera_full = filled[beat_cam];

  always_comb begin
    state_next = state;
    start = 1'b0;
    header = 1'b0;
    record = 1'b0;
    reject = 1'b0;
    if (take) begin
      case (state)
        SEEK, IDLE: begin
          if (beat_head && !beat_last) begin
            start = 1'b1;
            header = 1'b1;
            state_next = HEAD;
          end else if (beat_head || state == IDLE) begin
            reject = 1'b1;
          end
        end
        HEAD: begin
          if (beat_head) begin
            if (head_count == 2'd3 || beat_last) begin
              reject = 1'b1;
            end else begin
              header = 1'b1;
            end
          end else if (head_count != 2'd3 || camera_full) begin
            reject = 1'b1;
          end else begin
            record = 1'b1;
            state_next = beat_last ? FULL : BODY;
          end
        end
        BODY: begin
          if (beat_head || camera_full) begin
            reject = 1'b1;
          end else begin
            record = 1'b1;
            if (beat_last) begin
              state_next = FULL;
            end
          end
        end
        DROP: begin
          if (beat_last) begin
            state_next = SEEK;
          end
        end
        default: begin
        end
      endcase
      if (reject) begin
        state_next = beat_last ? SEEK : DROP;
      end
    end
    if (state == FULL && free) begin
      state_next = IDLE;
    end
    if (clear) begin
      state_next = SEEK;
    end
  end

  assign accepting_next = state_next != FULL && !bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEEK;
      accepting <= 1'b0;
    end else begin
      state <= state_next;
      accepting <= accepting_next;
    end
  end

  assign full = state == FULL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count <= 2'd0;
    end else if (start) begin
      head_count <= 2'd1;
    end else if (header) begin
      head_count <= head_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejected <= 1'b0;
    end else if (reject) begin
      rejected <= 1'b1;
    end
  end

  // records of each camera, with a flag for a camera that holds its 512
  for (genvar camera = 0; camera < 4; camera++) begin : g_count
    logic [9:0] value;
    logic       added;

    assign added = record && beat_cam == 2'(camera);

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        value <= 10'd0;
        filled[camera] <= 1'b0;
      end else if (added) begin
        value <= value + 10'd1;
        filled[camera] <= value == MAX_RECORDS - 10'd1;
      end
    end

    assign counts[camera] = value;
  end

  // header words and tag
  logic       header_clk;
  logic [1:0] header_word;

  assign header_word = start ? 2'd0 : head_count;

  trk_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    for (int word = 0; word < 3; word++) begin
      if (header_word == 2'(word)) begin
        header_pose[64*word +: 64] <= beat_data[63:0];
      end
    end
    if (start) begin
      header_tag <= beat_data[71:64];
    end
  end

  // sram request register
  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [77:0] ram_wdata;
  logic        address_clk;
  logic        data_clk;
  logic        read_pending;

  trk_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (record || read_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  trk_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (record),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      ram_ce <= record || read_enable;
      ram_we <= record;
      read_pending <= read_enable;
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge address_clk) begin
    ram_addr <= record ? {beat_cam, counts[beat_cam][8:0]} : read_address;
  end

  always_ff @(posedge data_clk) begin
    ram_wdata <= beat_data;
  end

  // bits 38:0 in store 0 and 77:39 in store 1
  logic [1:0][38:0] ram_rdata;

  for (genvar half = 0; half < 2; half++) begin : g_store
    logic        ce;
    logic        we;
    logic [10:0] addr;
    logic [38:0] wdata;

    trk_sram_mux #(
      .ADDR_WIDTH (11),
      .DATA_WIDTH (39)
    ) u_mux (
      .bist_select (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .func_ce     (ram_ce),
      .func_we     (ram_we),
      .func_addr   (ram_addr),
      .func_wdata  (ram_wdata[39*half +: 39]),
      .ram_ce      (ce),
      .ram_we      (we),
      .ram_addr    (addr),
      .ram_wdata   (wdata)
    );

    trk_sram_2048x39 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (ram_rdata[half])
    );
  end

  assign read_data = {ram_rdata[1], ram_rdata[0]};
  assign bist_rdata = ram_rdata;

endmodule
