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

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  logic [1:0] state;
  logic       begin_test;
  logic [3:0] results;
  logic       partition_failed;
  logic       march_start;
  logic       march_busy;
  logic       march_done;
  logic [1:0] march_fail;

  assign begin_test = state == IDLE && stopped && !run && request && !taken;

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
            taken <= 1'b1;
            done <= 1'b0;
            results <= 4'd0;
            partition_failed <= 1'b0;
          end
        end
        START: begin
          state <= RUN;
        end
        RUN: begin
          if (!march_busy && march_done && &results) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          active <= 1'b0;
          done <= 1'b1;
          fail <= partition_failed || march_fail != 2'd0;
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
