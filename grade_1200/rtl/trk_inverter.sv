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

  // The state is also held one-hot, twice, updated beside it. One copy selects the ring controls,
  // the operands of the float unit and the held values, the other the value written to the ring.
  function automatic logic [13:0] state_flag(state_t value);
    return 14'd1 << value;
  endfunction

  state_t      state;
  logic [13:0] in_state;
  logic [13:0] value_state;
  logic [2:0]  position;
  logic [2:0]  pivot;
  logic [2:0]  row;
  logic        waiting;
  logic        second;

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

  assign walked = in_state[FILL_WRITE] || in_state[CONVERT] || in_state[FACTOR_READ]
                  || in_state[UPDATE] ? row : pivot;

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

  // Block floating point of the head against the row exponent. The head is held in the first cycle
  // of each element and scaled on its way into the ring in the second, so that the ring
  // multiplexer and the scaling take a cycle each.
  solver_float_t      block_head;
  logic signed [10:0] scale_shift;
  logic        [23:0] scaled;
  logic signed [17:0] mantissa;

  assign scale_shift = 11'(top) - 11'(block_head.exponent) + 11'sd7;
  assign scaled = scale_shift > 11'sd23 ? 24'd0 : block_head.mantissa >> scale_shift[4:0];
  assign mantissa = block_head.sign ? -18'($signed({1'b0, scaled[16:0]}))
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
    step = 1'b0;
    case (1'b1)
      in_state[FILL_READ]: begin
        rotate[walked] = 1'b1;
        step = 1'b1;
      end
      in_state[FILL_WRITE]: begin
        rotate[walked] = 1'b1;
        take_solver[walked] = position == pivot;
        step = 1'b1;
      end
      in_state[CONVERT]: begin
        float_start = !waiting;
        float_number = 40'($signed(head)) + (position == row ? 40'(damping) : 40'd0);
        rotate[walked] = float_done;
        take_solver[walked] = float_done;
        step = float_done;
      end
      in_state[FLOOR]: begin
        float_start = !waiting;
        float_number = 40'(pivot_floor);
      end
      in_state[PIVOT_READ]: begin
        rotate[walked] = 1'b1;
        step = 1'b1;
      end
      in_state[RECIPROCAL]: begin
        float_start = !waiting && !unusable;
        float_operation = FLOAT_RECIPROCAL;
        float_x = held[34:0];
      end
      in_state[SCALE]: begin
        if (position == pivot) begin
          rotate[walked] = 1'b1;
          take_solver[walked] = 1'b1;
          step = 1'b1;
        end else begin
          float_start = !waiting;
          float_operation = FLOAT_MULTIPLY;
          float_y = reciprocal;
          rotate[walked] = float_done;
          take_solver[walked] = float_done;
          step = float_done;
        end
      end
      in_state[FACTOR_READ]: begin
        rotate[walked] = 1'b1;
        step = 1'b1;
      end
      in_state[UPDATE]: begin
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
          step = 1'b1;
        end else if (second && float_done) begin
          step = 1'b1;
        end
        rotate[walked] = step;
        rotate[pivot] = step;
        take_solver[walked] = step;
      end
      in_state[BLOCK_SCAN]: begin
        rotate[walked] = 1'b1;
        step = 1'b1;
      end
      in_state[BLOCK_WRITE]: begin
        rotate[walked] = second;
        take_solver[walked] = second;
        step = second;
      end
      in_state[CLEAR]: begin
        rotate = '1;
        take_solver = '1;
        step = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // The value written to the ring, of which only the states that write give one that is read,
  // formed from the second one-hot copy without priority among the states.
  always_comb begin
    solver_value = '0;
    if (value_state[FILL_WRITE]) begin
      solver_value |= held;
    end
    if (value_state[CONVERT] || ((value_state[SCALE] || value_state[UPDATE])
                                  && position != pivot)) begin
      solver_value |= 39'(float_result);
    end
    if (value_state[SCALE] && position == pivot) begin
      solver_value |= 39'(reciprocal);
    end
    if (value_state[UPDATE] && position == pivot) begin
      solver_value |= 39'(negated);
    end
    if (value_state[BLOCK_WRITE]) begin
      solver_value |= {11'd0, top, mantissa};
    end
  end

  // sequence
  logic last_position;

  assign last_position = position == 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      in_state <= state_flag(IDLE);
      value_state <= state_flag(IDLE);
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
            in_state <= state_flag(FILL_READ);
            value_state <= state_flag(FILL_READ);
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
            in_state <= state_flag(FILL_WRITE);
            value_state <= state_flag(FILL_WRITE);
          end
        end
        FILL_WRITE: begin
          if (last_position) begin
            if (row != 3'd5) begin
              state <= FILL_READ;
              in_state <= state_flag(FILL_READ);
              value_state <= state_flag(FILL_READ);
              row <= row + 3'd1;
            end else if (pivot != 3'd4) begin
              state <= FILL_READ;
              in_state <= state_flag(FILL_READ);
              value_state <= state_flag(FILL_READ);
              pivot <= pivot + 3'd1;
              row <= pivot + 3'd2;
            end else begin
              state <= CONVERT;
              in_state <= state_flag(CONVERT);
              value_state <= state_flag(CONVERT);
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
              in_state <= state_flag(FLOOR);
              value_state <= state_flag(FLOOR);
            end
          end
        end
        FLOOR: begin
          if (float_done) begin
            state <= PIVOT_READ;
            in_state <= state_flag(PIVOT_READ);
            value_state <= state_flag(PIVOT_READ);
            pivot <= 3'd0;
          end
        end
        PIVOT_READ: begin
          if (last_position) begin
            state <= RECIPROCAL;
            in_state <= state_flag(RECIPROCAL);
            value_state <= state_flag(RECIPROCAL);
          end
        end
        RECIPROCAL: begin
          if (!waiting && unusable) begin
            state <= CLEAR;
            in_state <= state_flag(CLEAR);
            value_state <= state_flag(CLEAR);
            degenerate <= 1'b1;
          end else if (float_done) begin
            state <= SCALE;
            in_state <= state_flag(SCALE);
            value_state <= state_flag(SCALE);
          end
        end
        SCALE: begin
          if (step && last_position) begin
            state <= FACTOR_READ;
            in_state <= state_flag(FACTOR_READ);
            value_state <= state_flag(FACTOR_READ);
            row <= pivot == 3'd0 ? 3'd1 : 3'd0;
          end
        end
        FACTOR_READ: begin
          if (last_position) begin
            state <= UPDATE;
            in_state <= state_flag(UPDATE);
            value_state <= state_flag(UPDATE);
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
                in_state <= state_flag(BLOCK_SCAN);
                value_state <= state_flag(BLOCK_SCAN);
                pivot <= 3'd0;
              end else begin
                state <= PIVOT_READ;
                in_state <= state_flag(PIVOT_READ);
                value_state <= state_flag(PIVOT_READ);
                pivot <= pivot + 3'd1;
              end
            end else begin
              state <= FACTOR_READ;
              in_state <= state_flag(FACTOR_READ);
              value_state <= state_flag(FACTOR_READ);
              row <= row + 3'd1 == pivot ? row + 3'd2 : row + 3'd1;
            end
          end
        end
        BLOCK_SCAN: begin
          if (last_position) begin
            state <= BLOCK_WRITE;
            in_state <= state_flag(BLOCK_WRITE);
            value_state <= state_flag(BLOCK_WRITE);
            second <= 1'b0;
          end
        end
        BLOCK_WRITE: begin
          second <= !second;
          if (step && last_position) begin
            if (pivot == 3'd5) begin
              state <= FINISH;
              in_state <= state_flag(FINISH);
              value_state <= state_flag(FINISH);
            end else begin
              state <= BLOCK_SCAN;
              in_state <= state_flag(BLOCK_SCAN);
              value_state <= state_flag(BLOCK_SCAN);
              pivot <= pivot + 3'd1;
            end
          end
        end
        CLEAR: begin
          if (last_position) begin
            state <= FINISH;
            in_state <= state_flag(FINISH);
            value_state <= state_flag(FINISH);
          end
        end
        default: begin
          state <= IDLE;
          in_state <= state_flag(IDLE);
          value_state <= state_flag(IDLE);
          done <= 1'b1;
        end
      endcase
    end
  end

  // held values
  assign hold_enable = (in_state[FILL_READ] && position == row)
                       || ((in_state[FLOOR] || in_state[RECIPROCAL]) && float_done)
                       || ((in_state[PIVOT_READ] || in_state[FACTOR_READ]) && position == pivot)
                       || in_state[BLOCK_SCAN] || (in_state[BLOCK_WRITE] && !second);

  trk_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // each held value is written in states of its own, so the one-hot copy selects it alone
  always_ff @(posedge hold_clk) begin
    if (in_state[FILL_READ] || in_state[PIVOT_READ]) begin
      held <= head;
    end
    if (in_state[FLOOR]) begin
      floor_value <= float_result;
    end
    if (in_state[RECIPROCAL]) begin
      reciprocal <= float_result;
    end
    if (in_state[FACTOR_READ]) begin
      factor <= head_float;
    end
    if (in_state[BLOCK_SCAN]) begin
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
    if (in_state[BLOCK_WRITE]) begin
      block_head <= head_float;
    end
  end

endmodule
