module trk_march_bist #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 128,
  parameter int COUNT = 1,
  parameter int DEPTH = 1 << ADDR_WIDTH
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             start,
  output logic                             busy,
  output logic                             done,
  output logic [COUNT-1:0]                 fail,
  output logic                             ce,
  output logic                             we,
  output logic [ADDR_WIDTH-1:0]            addr,
  output logic [DATA_WIDTH-1:0]            wdata,
  input  logic [COUNT-1:0][DATA_WIDTH-1:0] rdata
);

  localparam logic [ADDR_WIDTH-1:0] TOP_ADDRESS = ADDR_WIDTH'(DEPTH - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic                  running;
  logic [2:0]            element;
  logic                  write_phase;
  logic [ADDR_WIDTH-1:0] address;
  logic                  descending;
  logic                  has_write;
  logic                  element_end;

  assign descending = element == 3'd3 || element == 3'd4;
  assign has_write = element != LAST_ELEMENT;
  assign element_end = address == (descending ? '0 : TOP_ADDRESS);

  // the written value is element[0] and the expected read value its inverse
  assign ce = running;
  assign we = running && write_phase;
  assign addr = address;
  assign wdata = {DATA_WIDTH{element[0]}};

  // sequencer
  logic op_done;

  assign op_done = write_phase || !has_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start && !busy) begin
      running <= 1'b1;
    end else if (running && op_done && element_end && element == LAST_ELEMENT) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      element <= 3'd0;
      write_phase <= 1'b1;
      address <= '0;
    end else if (running) begin
      if (!op_done) begin
        write_phase <= 1'b1;
      end else if (!element_end) begin
        write_phase <= element == 3'd0;
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else begin
        element <= element + 3'd1;
        write_phase <= 1'b0;
        address <= element == 3'd2 || element == 3'd3 ? TOP_ADDRESS : '0;
      end
    end
  end

  // compare one cycle after each read, so unknown read data in simulation shows as a failure
  logic check;
  logic expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= running && !write_phase;
    end
  end

  always_ff @(posedge clk) begin
    expected <= !element[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && !busy) begin
      fail <= '0;
    end else begin
      for (int memory = 0; memory < COUNT; memory++) begin
        fail[memory] <= fail[memory] || check && rdata[memory] != {DATA_WIDTH{expected}};
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start && !busy) begin
      done <= 1'b0;
    end else if (check && !running) begin
      done <= 1'b1;
    end
  end

  assign busy = running || check;

endmodule
