module trk_issue_window #(
  parameter bit HOLD    = 1'b0,
  parameter int PAYLOAD = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    arrive,
  input  logic [5:0]              used_in,
  input  logic [5:0][7:0]         address_in,
  input  logic [PAYLOAD-1:0]      payload_in,
  input  logic [1:0]              grant,
  output logic [1:0]              occupied,
  output logic [1:0][5:0]         used,
  output logic [1:0][5:0][7:0]    address,
  output logic                    issued_valid,
  output logic [PAYLOAD-1:0]      issued_payload,
  output logic                    advance
);

  localparam int ENTRY = 6 + 48 + PAYLOAD;

  if (!HOLD) begin : single
    // one lane never conflicts, so the pixel issues in the cycle after it arrives
    logic             full;
    logic [ENTRY-1:0] entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full <= 1'b0;
      end else begin
        full <= arrive;
      end
    end

    always_ff @(posedge clk) begin
      entry <= {payload_in, address_in, used_in};
    end

    assign occupied       = {1'b0, full};
    assign used[0]        = entry[5:0];
    assign used[1]        = '0;
    assign address[0]     = entry[53:6];
    assign address[1]     = '0;
    assign issued_valid   = full;
    assign issued_payload = entry[ENTRY-1:54];
    assign advance        = 1'b1;
  end else begin : queue
    // two candidates, oldest first, and one entry behind them that takes the pixel
    // arriving in the cycle after the registered hold
    logic [2:0]       full;
    logic [ENTRY-1:0] incoming;
    logic [1:0]       left;
    logic [2:0]       full_next;
    logic [2:0]       load;
    logic             advance_reg;

    assign incoming = {payload_in, address_in, used_in};
    assign left = 2'(full[0]) + 2'(full[1]) + 2'(full[2]) - 2'(grant[0] | grant[1]);

    always_comb begin
      full_next = 3'b000;
      for (int index = 0; index < 3; index++) begin
        full_next[index] = (left > 2'(index)) || (left == 2'(index) && arrive);
      end
    end

    assign load[0] = grant[0] || (left == 2'd0 && arrive);
    assign load[1] = (left >= 2'd2 && (grant[0] || grant[1])) || (left == 2'd1 && arrive);
    assign load[2] = left == 2'd2 && arrive;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full        <= 3'b000;
        advance_reg <= 1'b1;
      end else begin
        full        <= full_next;
        advance_reg <= !full_next[2];
      end
    end

    for (genvar index = 0; index < 3; index++) begin : entries
      logic             entry_clk;
      logic [ENTRY-1:0] data;

      trk_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[index]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      if (index < 2) begin : shifting
        always_ff @(posedge entry_clk) begin
          if (left > 2'(index)) begin
            data <= entries[index+1].data;
          end else begin
            data <= incoming;
          end
        end
      end else begin : last
        always_ff @(posedge entry_clk) begin
          data <= incoming;
        end
      end
    end

    assign occupied       = full[1:0];
    assign used[0]        = entries[0].data[5:0];
    assign used[1]        = entries[1].data[5:0];
    assign address[0]     = entries[0].data[53:6];
    assign address[1]     = entries[1].data[53:6];
    assign issued_valid   = grant[0] || grant[1];
    assign issued_payload = grant[0] ? entries[0].data[ENTRY-1:54] : entries[1].data[ENTRY-1:54];
    assign advance        = advance_reg;
  end

endmodule
