package trk_arith_pkg;

  // operand sources of the multiply-accumulate units
  typedef enum logic [6:0] {
    SRC_NONE,
    SRC_HALF,
    // record and camera of the keyframe switch
    SRC_DX,
    SRC_DY,
    SRC_IFX,
    SRC_IFY,
    SRC_GX,
    SRC_GY,
    SRC_FX,
    SRC_FY,
    SRC_RHO,
    SRC_XN,
    SRC_YN,
    SRC_A,
    SRC_B,
    SRC_XR,
    SRC_YR,
    SRC_XY,
    SRC_XX,
    SRC_YY,
    SRC_JC0,
    SRC_JC1,
    SRC_JC2,
    SRC_JC3,
    SRC_JC4,
    SRC_JC5,
    SRC_JQ0,
    SRC_JQ1,
    SRC_JQ2,
    SRC_JQ3,
    SRC_JQ4,
    SRC_JQ5,
    SRC_P00,
    SRC_P01,
    SRC_P02,
    SRC_P10,
    SRC_P11,
    SRC_P12,
    SRC_P20,
    SRC_P21,
    SRC_P22,
    // extrinsics of the selected camera
    SRC_RC00,
    SRC_RC01,
    SRC_RC02,
    SRC_RC10,
    SRC_RC11,
    SRC_RC12,
    SRC_RC20,
    SRC_RC21,
    SRC_RC22,
    SRC_TC0,
    SRC_TC1,
    SRC_TC2,
    SRC_PC0,
    SRC_PC1,
    SRC_PC2,
    // tracking
    SRC_GM,
    SRC_HM0,
    SRC_HM1,
    SRC_HM2,
    SRC_HM3,
    SRC_HM4,
    SRC_HM5,
    SRC_ROW0,
    SRC_ROW1,
    SRC_W0,
    SRC_W1,
    SRC_W2,
    SRC_V0,
    SRC_V1,
    SRC_V2,
    SRC_QB00,
    SRC_QB01,
    SRC_QB02,
    SRC_QB10,
    SRC_QB11,
    SRC_QB12,
    SRC_QB20,
    SRC_QB21,
    SRC_QB22,
    SRC_DB0,
    SRC_DB1,
    SRC_DB2,
    // composition: row i of R for E at step i, row k of N and u[k] at step k of a row task
    SRC_R0,
    SRC_R1,
    SRC_R2,
    SRC_N0,
    SRC_N1,
    SRC_N2,
    SRC_U,
    SRC_COUNT
  } source_t;

  localparam int SOURCES = SRC_COUNT;

  // sources of the slot row buses during tracking
  typedef enum logic [4:0] {
    ROW_NONE,
    ROW_R00,
    ROW_R01,
    ROW_R02,
    ROW_R10,
    ROW_R11,
    ROW_R12,
    ROW_R20,
    ROW_R21,
    ROW_R22,
    ROW_C00,
    ROW_C01,
    ROW_C02,
    ROW_C10,
    ROW_C11,
    ROW_C12,
    ROW_C20,
    ROW_C21,
    ROW_C22,
    ROW_COUNT
  } row_source_t;

  // first addend of the accumulator stage, the update's own addend of each unit included
  typedef enum logic [1:0] {
    BASE_ZERO,
    BASE_ACCUMULATOR,
    BASE_EXTERNAL,
    BASE_ADDEND
  } base_t;

  // external addends: a ring head for the Hessian, a translation scaled by 2^16 for the warp,
  // and 2^32 for the squares of the normalized coordinates
  typedef enum logic [3:0] {
    EXT_NONE,
    EXT_RING_LOW,
    EXT_RING_HIGH,
    EXT_T0,
    EXT_T1,
    EXT_T2,
    EXT_TB0,
    EXT_TB1,
    EXT_TB2,
    EXT_SQUARE,
    EXT_COUNT
  } external_t;

  // right shift of the final sum before saturation
  typedef enum logic [2:0] {
    SHIFT_11,
    SHIFT_12,
    SHIFT_13,
    SHIFT_14,
    SHIFT_16,
    SHIFT_18,
    SHIFT_20
  } shift_t;

  // one product and how it is summed, given at its issue and carried along the unit's stages
  typedef struct packed {
    logic      valid;
    source_t   a;
    source_t   b;
    base_t     base;
    external_t external;
    logic      negate;
    logic      quadruple;
    shift_t    shift;
  } issue_t;

  localparam issue_t ISSUE_IDLE = '{
    valid: 1'b0, a: SRC_NONE, b: SRC_NONE, base: BASE_ZERO, external: EXT_NONE, negate: 1'b0,
    quadruple: 1'b0, shift: SHIFT_11
  };

  function automatic issue_t issue_product(source_t a, source_t b, base_t base, logic negate,
                                     shift_t shift);
    return '{valid: 1'b1, a: a, b: b, base: base, external: EXT_NONE, negate: negate,
             quadruple: 1'b0, shift: shift};
  endfunction

  // solver float, (-1)^sign * mantissa * 2^(exponent - 23)
  typedef struct packed {
    logic               sign;
    logic signed [9:0]  exponent;
    logic        [23:0] mantissa;
  } solver_float_t;

  localparam solver_float_t FLOAT_ZERO = '{sign: 1'b0, exponent: '0, mantissa: '0};

  typedef enum logic [1:0] {
    FLOAT_CONVERT,
    FLOAT_MULTIPLY,
    FLOAT_ADD,
    FLOAT_RECIPROCAL
  } float_operation_t;

  // steps of the tracking counter that are also kept one-hot, up to the last row task of the warps
  localparam int TRACKED_STEPS = 77;

  // Tracking runs in row tasks. The four units of a slot (0 to 3 or 4 to 7) share row i of the
  // left factor for three steps k, and unit j takes element k of column j of the right factor.
  // Column 3 adds a translation scaled by 2^16. The composition starts every column from the
  // update's addend, R or t scaled with its rounding constant.
  typedef enum logic [1:0] {
    PHASE_COMPOSE,
    PHASE_ROTATE,
    PHASE_TRANSFORM
  } phase_t;

  // right operands of R + R N, t - R u, R Rc^T, t - R p, Rc Q and tc + Rc d
  function automatic source_t column_source(phase_t phase, int j, int k);
    case (phase)
      PHASE_COMPOSE: begin
        return j == 3 ? SRC_U : source_t'(SRC_N0 + j);
      end
      PHASE_ROTATE: begin
        return j == 3 ? source_t'(SRC_PC0 + k) : source_t'(SRC_RC00 + 3 * j + k);
      end
      default: begin
        return j == 3 ? source_t'(SRC_DB0 + k) : source_t'(SRC_QB00 + 3 * k + j);
      end
    endcase
  endfunction

  function automatic logic column_negate(phase_t phase, int j, int k);
    case (phase)
      PHASE_COMPOSE: return j == 3;
      PHASE_ROTATE:  return j == 3;
      default:       return 1'b0;
    endcase
  endfunction

  function automatic row_source_t row_source(phase_t phase, int row, int k);
    return phase == PHASE_TRANSFORM ? row_source_t'(ROW_C00 + 3 * row + k)
                                    : row_source_t'(ROW_R00 + 3 * row + k);
  endfunction

  function automatic shift_t column_shift(phase_t phase, int j);
    if (phase == PHASE_COMPOSE) begin
      return SHIFT_20;
    end
    return phase == PHASE_ROTATE && j == 3 ? SHIFT_16 : SHIFT_14;
  endfunction

  function automatic external_t column_external(phase_t phase, int row);
    return phase == PHASE_TRANSFORM ? external_t'(EXT_TB0 + row) : external_t'(EXT_T0 + row);
  endfunction

  function automatic base_t first_base(phase_t phase, int j);
    if (phase == PHASE_COMPOSE) begin
      return BASE_ADDEND;
    end
    return j == 3 ? BASE_EXTERNAL : BASE_ZERO;
  endfunction

  // step k of a row task on column j of a slot, the addend taken at the first step
  function automatic issue_t row_step(phase_t phase, int row, int slot, int j, int k);
    return '{
      valid: 1'b1,
      a: source_t'(SRC_ROW0 + slot),
      b: column_source(phase, j, k),
      base: k > 0 ? BASE_ACCUMULATOR : first_base(phase, j),
      external: j == 3 && k == 0 && phase != PHASE_COMPOSE ? column_external(phase, row)
                                                            : EXT_NONE,
      negate: column_negate(phase, j, k),
      quadruple: 1'b0,
      shift: column_shift(phase, j)
    };
  endfunction

endpackage
