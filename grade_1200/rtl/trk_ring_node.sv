module trk_ring_node #(
  parameter int DELAY_STAGES = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  output logic [7:0]  reg_addr,
  input  logic [31:0] reg_read_data,
  output logic        reg_write,
  output logic [31:0] reg_write_data
);

  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [2:0] LAST_POSITION = 3'd5;

  // unreset delay ahead of the parser
  logic [7:0] parse_byte;

  if (DELAY_STAGES == 0) begin : g_direct
    assign parse_byte = ring_in;
  end else begin : g_delay
    logic [DELAY_STAGES-1:0][7:0] delay_line;

    always_ff @(posedge clk) begin
      delay_line[0] <= ring_in;
      for (int stage = 1; stage < DELAY_STAGES; stage++) begin
        delay_line[stage] <= delay_line[stage-1];
      end
    end

    assign parse_byte = delay_line[DELAY_STAGES-1];
  end

  // header decode
  logic [2:0] position;
  logic       act_read;
  logic       act_write;
  logic       header;
  logic [3:0] header_op;
  logic [3:0] header_hops;
  logic [3:0] hops_left;
  logic       known_op;
  logic       forward;
  logic       take;

  assign header = rst_n && position == 3'd0 && parse_byte != 8'h00;
  assign header_op = parse_byte[7:4];
  assign header_hops = parse_byte[3:0];
  assign hops_left = header_hops - 4'd1;
  assign known_op = header_op == OP_READ || header_op == OP_WRITE;
  assign forward = header && known_op && header_hops != 4'd0;
  assign take = forward && hops_left == 4'd0;

  // parser state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 3'd0;
      act_read <= 1'b0;
      act_write <= 1'b0;
      reg_write <= 1'b0;
    end else begin
      if (header) begin
        position <= 3'd1;
        act_read <= take && header_op == OP_READ;
        act_write <= take && header_op == OP_WRITE;
      end else if (position == LAST_POSITION) begin
        position <= 3'd0;
      end else if (position != 3'd0) begin
        position <= position + 3'd1;
      end
      reg_write <= act_write && position == LAST_POSITION;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_addr <= 8'h00;
    end else if (position == 3'd1 && (act_read || act_write)) begin
      reg_addr <= parse_byte;
    end
  end

  // data bytes, least significant first
  logic        data_slot;
  logic        data_clk;
  logic [31:0] packet_data;

  assign data_slot = position >= 3'd2;

  trk_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_slot && (act_read || act_write)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // the read word is taken once, with the first data byte, so the four bytes never tear
  always_ff @(posedge data_clk) begin
    if (position == 3'd2) begin
      packet_data <= {parse_byte, reg_read_data[31:8]};
    end else begin
      packet_data <= {parse_byte, packet_data[31:8]};
    end
  end

  assign reg_write_data = packet_data;

  // outgoing byte
  logic [7:0] out_byte;

  always_comb begin
    out_byte = parse_byte;
    if (forward) begin
      out_byte = {header_op, hops_left};
    end
    if (rst_n && act_read && data_slot) begin
      out_byte = position == 3'd2 ? reg_read_data[7:0] : packet_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    ring_out <= out_byte;
  end

endmodule
