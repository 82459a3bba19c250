module trk_cam_uplink (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            held_event,
  input  logic [7:0]      held_frame,
  input  logic            gradient_event,
  input  logic [5:0][41:0] gradient,
  input  logic [47:0]     cost,
  input  logic [9:0]      count,
  input  logic            bist_event,
  input  logic [7:0]      bist_result,
  output logic            gradient_busy,
  output logic            ul_valid,
  output logic            ul_last,
  output logic [63:0]     ul_data
);

  typedef enum logic [1:0] {
    FRAME,
    GRADIENT,
    BIST
  } message_t;

  localparam logic [3:0] KIND_FRAME = 4'h1;
  localparam logic [3:0] KIND_GRADIENT = 4'h2;
  localparam logic [3:0] KIND_TOTAL = 4'h3;
  localparam logic [3:0] KIND_BIST = 4'h4;
  localparam logic [2:0] GRADIENT_LAST = 3'd6;

  // pending messages
  logic frame_pending;
  logic gradient_pending;
  logic bist_pending;
  logic any_pending;

  // message in flight
  logic     active;
  message_t kind;
  logic [2:0] beat;
  message_t send_kind;
  logic [2:0] send_beat;
  logic     send;
  logic     send_last;
  logic     choose;

  assign any_pending = frame_pending || gradient_pending || bist_pending;
  assign send = active || any_pending;
  assign choose = !active && any_pending;

  always_comb begin
    send_kind = kind;
    send_beat = beat;
    if (!active) begin
      send_beat = 3'd0;
      if (gradient_pending) begin
        send_kind = GRADIENT;
      end else if (frame_pending) begin
        send_kind = FRAME;
      end else begin
        send_kind = BIST;
      end
    end
  end

  assign send_last = send_kind != GRADIENT || send_beat == GRADIENT_LAST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      gradient_pending <= 1'b0;
      bist_pending <= 1'b0;
    end else begin
      frame_pending <= held_event || frame_pending && !(choose && send_kind == FRAME);
      gradient_pending <= gradient_event || gradient_pending && !(choose && send_kind == GRADIENT);
      bist_pending <= bist_event || bist_pending && !(choose && send_kind == BIST);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      kind <= FRAME;
      beat <= 3'd0;
    end else begin
      active <= send && !send_last;
      kind <= send_kind;
      beat <= send_beat + 3'd1;
    end
  end

  // the sampler's results must hold until the last gradient beat has left
  assign gradient_busy = gradient_pending || active && kind == GRADIENT;

  // beat data
  logic [63:0] send_data;

  always_comb begin
    case (send_kind)
      FRAME: begin
        send_data = {KIND_FRAME, 52'd0, held_frame};
      end
      GRADIENT: begin
        if (send_beat == GRADIENT_LAST) begin
          send_data = {KIND_TOTAL, 2'd0, count, cost};
        end else begin
          send_data = {KIND_GRADIENT, 18'd0, gradient[send_beat > 3'd5 ? 3'd5 : send_beat]};
        end
      end
      default: begin
        send_data = {KIND_BIST, 52'd0, bist_result};
      end
    endcase
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ul_valid <= 1'b0;
      ul_last <= 1'b0;
    end else begin
      ul_valid <= send;
      ul_last <= send && send_last;
    end
  end

  // the bus rests at zero between messages
  always_ff @(posedge clk) begin
    ul_data <= send ? send_data : 64'd0;
  end

endmodule
