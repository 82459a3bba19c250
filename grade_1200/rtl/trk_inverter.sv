module trk_inverter
  import trk_arith_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [31:0]      damping,
  input  logic [31:0]      pivot_floor,
  input  logic [5:0][38:0] heads,
  output logic [5:0]       rotate,
  output logic [5:0]       take_solver,
  output logic [38:0]      solver_value,
  output logic             done,
  output logic             degenerate
);

  typedef enum logic [3:0] {
    IDLE,
    FILL_READ,
    FILL_WRITE,
    CONVERT,
    FLOOR,
    PIVOT_READ,
    RECIPROCAL,
    SCALE,
    FACTOR_READ,
    UPDATE,
    BLOCK_SCAN,
    BLOCK_WRITE,
    CLEAR,
    FINISH
  } state_t;

  state_t     state;
  logic [2:0] position;
  logic [2:0] pivot;
  logic [2:0] row;
  logic       waiting;
  logic       second;

  // float unit
  logic               float_start;
  float_operation_t   float_operation;
  logic signed [39:0] float_number;
  solver_float_t      float_x;
  solver_float_t      float_y;
  logic               float_done;
  solver_float_t      float_result;

  trk_solver_float u_float (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (float_start),
    .operation (float_operation),
    .number    (float_number),
    .x         (float_x),
    .y         (float_y),
    .done      (float_done),
    .result    (float_result)
  );

  // the ring walked, and the pivot ring that moves with it during an update
  logic [2:0]    walked;
  logic [38:0]   head;
  solver_float_t head_float;
  solver_float_t pivot_float;

  always_comb begin
    case (state)
      FILL_READ:   walked = pivot;
      FILL_WRITE:  walked = row;
      CONVERT:     walked = row;
      FACTOR_READ: walked = row;
      UPDATE:      walked = row;
      default:     walked = pivot;
    endcase
  end

  // indices 6 and 7 never address a row; clamp them so no read leaves the array
  assign head = heads[walked > 3'd5 ? 3'd5 : walked];
  assign head_float = head[34:0];
  assign pivot_float = heads[pivot > 3'd5 ? 3'd5 : pivot][34:0];

  // held values
  logic          hold_clk;
  logic          hold_enable;
  logic [38:0]   held;
  solver_float_t floor_value;
  solver_float_t reciprocal;
  solver_float_t factor;
  logic          present;
  logic signed [9:0] top;

  // block floating point of the head against the row exponent
  logic signed [10:0] scale_shift;
  logic        [23:0] scaled;
  logic signed [17:0] mantissa;

  assign scale_shift = 11'(top) - 11'(head_float.exponent) + 11'sd7;
  assign scaled = scale_shift > 11'sd23 ? 24'd0 : head_float.mantissa >> scale_shift[4:0];
  assign mantissa = head_float.sign ? -18'($signed({1'b0, scaled[16:0]}))
                                    : 18'($signed({1'b0, scaled[16:0]}));

  // a pivot at or below zero or under the floor makes the keyframe degenerate
  logic below_floor;
  logic unusable;

  assign below_floor = floor_value.mantissa != '0
                       && ($signed(held[33:24]) < $signed(floor_value.exponent)
                           || (held[33:24] == floor_value.exponent
                               && held[23:0] < floor_value.mantissa));
  assign unusable = held[34] || held[23:0] == '0 || below_floor;

  // the float unit result with its sign inverted, zero kept
  solver_float_t negated;

  always_comb begin
    negated = float_result;
    if (float_result.mantissa != '0) begin
      negated.sign = !float_result.sign;
    end
  end

  // each step starts an operation, or writes its result and moves the ring
  logic step;

  always_comb begin
    float_start = 1'b0;
    float_operation = FLOAT_CONVERT;
    float_number = '0;
    float_x = head_float;
    float_y = FLOAT_ZERO;
    rotate = '0;
    take_solver = '0;
    solver_value = held;
    step = 1'b0;
    case (state)
      FILL_READ: begin
        rotate[walked] = 1'b1;
        step = 1'b1;
      end
      FILL_WRITE: begin
        rotate[walked] = 1'b1;
        take_solver[walked] = position == pivot;
        step = 1'b1;
      end
      CONVERT: begin
        float_start = !waiting;
        float_number = 40'($signed(head)) + (position == row ? 40'(damping) : 40'd0);
        rotate[walked] = float_done;
        take_solver[walked] = float_done;
        solver_value = 39'(float_result);
        step = float_done;
      end
      FLOOR: begin
        float_start = !waiting;
        float_number = 40'(pivot_floor);
      end
      PIVOT_READ: begin
        rotate[walked] = 1'b1;
        step = 1'b1;
      end
      RECIPROCAL: begin
        float_start = !waiting && !unusable;
        float_operation = FLOAT_RECIPROCAL;
        float_x = held[34:0];
      end
      SCALE: begin
        if (position == pivot) begin
          rotate[walked] = 1'b1;
          take_solver[walked] = 1'b1;
          solver_value = 39'(reciprocal);
          step = 1'b1;
        end else begin
          float_start = !waiting;
          float_operation = FLOAT_MULTIPLY;
          float_y = reciprocal;
          rotate[walked] = float_done;
          take_solver[walked] = float_done;
          solver_value = 39'(float_result);
          step = float_done;
        end
      end
      FACTOR_READ: begin
        rotate[walked] = 1'b1;
        step = 1'b1;
      end
      UPDATE: begin
        // the row less f times the pivot row, and -f/p in the pivot column
        float_operation = FLOAT_MULTIPLY;
        float_x = factor;
        float_y = position == pivot ? reciprocal : pivot_float;
        if (second) begin
          float_operation = FLOAT_ADD;
          float_x = head_float;
          float_y = negated;
        end
        float_start = !waiting && !(second && float_done);
        if (position == pivot && float_done) begin
          solver_value = 39'(negated);
          step = 1'b1;
        end else if (second && float_done) begin
          solver_value = 39'(float_result);
          step = 1'b1;
        end
        rotate[walked] = step;
        rotate[pivot] = step;
        take_solver[walked] = step;
      end
      BLOCK_SCAN: begin
        rotate[walked] = 1'b1;
        step = 1'b1;
      end
      BLOCK_WRITE: begin
        rotate[walked] = second;
        take_solver[walked] = second;
        step = second;
      end
      CLEAR: begin
        rotate = '1;
        take_solver = '1;
        solver_value = '0;
        step = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // sequence
  logic last_position;

  assign last_position = position == 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      position <= '0;
      pivot <= '0;
      row <= '0;
      waiting <= 1'b0;
      second <= 1'b0;
      degenerate <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (float_start) begin
        waiting <= 1'b1;
      end
      if (float_done) begin
        waiting <= 1'b0;
      end
      if (step) begin
        position <= last_position ? 3'd0 : position + 3'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= FILL_READ;
            degenerate <= 1'b0;
            pivot <= 3'd0;
            row <= 3'd1;
            position <= 3'd0;
          end
        end
        // copy element (pivot, row) of the upper triangle to (row, pivot)
        FILL_READ: begin
          if (last_position) begin
            state <= FILL_WRITE;
          end
        end
        FILL_WRITE: begin
          if (last_position) begin
            if (row != 3'd5) begin
              state <= FILL_READ;
              row <= row + 3'd1;
            end else if (pivot != 3'd4) begin
              state <= FILL_READ;
              pivot <= pivot + 3'd1;
              row <= pivot + 3'd2;
            end else begin
              state <= CONVERT;
              row <= 3'd0;
            end
          end
        end
        CONVERT: begin
          if (step && last_position) begin
            if (row != 3'd5) begin
              row <= row + 3'd1;
            end else begin
              state <= FLOOR;
            end
          end
        end
        FLOOR: begin
          if (float_done) begin
            state <= PIVOT_READ;
            pivot <= 3'd0;
          end
        end
        PIVOT_READ: begin
          if (last_position) begin
            state <= RECIPROCAL;
          end
        end
        RECIPROCAL: begin
          if (!waiting && unusable) begin
            state <= CLEAR;
            degenerate <= 1'b1;
          end else if (float_done) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          if (step && last_position) begin
            state <= FACTOR_READ;
            row <= pivot == 3'd0 ? 3'd1 : 3'd0;
          end
        end
        FACTOR_READ: begin
          if (last_position) begin
            state <= UPDATE;
            second <= 1'b0;
          end
        end
        UPDATE: begin
          if (float_done && position != pivot) begin
            second <= !second;
          end
          if (step && last_position) begin
            if (row == 3'd5 || (row == 3'd4 && pivot == 3'd5)) begin
              if (pivot == 3'd5) begin
                state <= BLOCK_SCAN;
                pivot <= 3'd0;
              end else begin
                state <= PIVOT_READ;
                pivot <= pivot + 3'd1;
              end
            end else begin
              state <= FACTOR_READ;
              row <= row + 3'd1 == pivot ? row + 3'd2 : row + 3'd1;
            end
          end
        end
        BLOCK_SCAN: begin
          if (last_position) begin
            state <= BLOCK_WRITE;
            second <= 1'b0;
          end
        end
        BLOCK_WRITE: begin
          second <= !second;
          if (step && last_position) begin
            if (pivot == 3'd5) begin
              state <= FINISH;
            end else begin
              state <= BLOCK_SCAN;
              pivot <= pivot + 3'd1;
            end
          end
        end
        CLEAR: begin
          if (last_position) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // held values
  always_comb begin
    hold_enable = 1'b0;
    case (state)
      FILL_READ:   hold_enable = position == row;
      FLOOR:       hold_enable = float_done;
      PIVOT_READ:  hold_enable = position == pivot;
      RECIPROCAL:  hold_enable = float_done;
      FACTOR_READ: hold_enable = position == pivot;
      BLOCK_SCAN:  hold_enable = 1'b1;
      BLOCK_WRITE: hold_enable = !second;
      default:     hold_enable = 1'b0;
    endcase
  end

  trk_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    case (state)
      FILL_READ, PIVOT_READ: begin
        held <= head;
      end
      FLOOR: begin
        floor_value <= float_result;
      end
      RECIPROCAL: begin
        reciprocal <= float_result;
      end
      FACTOR_READ: begin
        factor <= head_float;
      end
      BLOCK_SCAN: begin
        if (head_float.mantissa != '0
            && (!present || $signed(head_float.exponent) > $signed(top))) begin
          top <= head_float.exponent;
        end
        if (position == 3'd0) begin
          present <= head_float.mantissa != '0;
          top <= head_float.mantissa != '0 ? head_float.exponent : 10'sd0;
        end else if (head_float.mantissa != '0) begin
          present <= 1'b1;
        end
      end
      BLOCK_WRITE: begin
        held <= {11'd0, top, mantissa};
      end
      default: begin
      end
    endcase
  end

endmodule
