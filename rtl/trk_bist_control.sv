module trk_bist_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stopped,
  input  logic             run,
  input  logic             request,
  input  logic             status_clear,
  input  logic [3:0]       partition_result,
  input  logic [3:0][7:0]  partition_fail,
  output logic             active,
  output logic             downlink_bist,
  output logic             clear,
  output logic             ram_ce,
  output logic             ram_we,
  output logic [10:0]      ram_addr,
  output logic [38:0]      ram_wdata,
  input  logic [1:0][38:0] ram_rdata,
  output logic             taken,
  output logic             done,
  output logic             fail,
  output logic [1:0]       fail_bits
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] START = 3'd1;
  localparam logic [2:0] RUN = 3'd2;
  localparam logic [2:0] FINISH = 3'd3;
  localparam logic [2:0] DONE = 3'd4;

  // The ring side sees taken, busy and done through synchronizers of their own, done up to four ring_clk
  // cycles late. The request is taken only SETTLE cycles after done clears, and busy clears only SETTLE
  // cycles after done is set, so no read shows the old done with the request taken, or neither busy nor done.
  localparam logic [5:0] SETTLE = 6'd40;

  logic [2:0] state;
  logic       begin_test;
  logic [3:0] results;
  logic       partition_failed;
  logic       march_start;
  logic       march_busy;
  logic       march_done;
  logic [1:0] march_fail;

  assign begin_test = state == IDLE && stopped && !run && request && !taken;

  // settle time after the start and after done
  logic [5:0] settle;
  logic       settled;

  assign settled = settle == SETTLE;

  always_ff @(posedge clk) begin
    if (!rst_n || begin_test || state == FINISH) begin
      settle <= 6'd0;
    end else if (!settled) begin
      settle <= settle + 6'd1;
    end
  end

  // own march on both record srams
  trk_march_bist #(
    .ADDR_WIDTH (11),
    .DATA_WIDTH (39),
    .COUNT      (2)
  ) u_march (
    .clk   (clk),
    .rst_n (rst_n),
    .start (march_start),
    .busy  (march_busy),
    .done  (march_done),
    .fail  (march_fail),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // the march engine sees its start during START, so its done flag is current from RUN on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      active <= 1'b0;
      taken <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      results <= 4'd0;
      partition_failed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (begin_test) begin
            state <= START;
            active <= 1'b1;
            done <= 1'b0;
            results <= 4'd0;
            partition_failed <= 1'b0;
          end
        end
        START: begin
          if (settled) begin
            state <= RUN;
            taken <= 1'b1;
          end
        end
        RUN: begin
          if (!march_busy && march_done && &results) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= DONE;
          done <= 1'b1;
          fail <= partition_failed || march_fail != 2'd0;
        end
        DONE: begin
          if (settled) begin
            state <= IDLE;
            active <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (state != IDLE) begin
        results <= results | partition_result;
        if ((partition_result & {|partition_fail[3], |partition_fail[2], |partition_fail[1], |partition_fail[0]}) != 4'd0) begin
          partition_failed <= 1'b1;
        end
      end
      if (!request) begin
        taken <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      march_start <= 1'b0;
      downlink_bist <= 1'b0;
      clear <= 1'b0;
    end else begin
      march_start <= begin_test;
      downlink_bist <= begin_test;
      clear <= state == RUN && !march_busy && march_done && &results;
    end
  end

  // the held result changes only as done rises, never while the ring side captures it
  always_ff @(posedge clk) begin
    if (status_clear) begin
      fail_bits <= 2'd0;
    end else if (state == FINISH) begin
      fail_bits <= march_fail;
    end
  end

endmodule
