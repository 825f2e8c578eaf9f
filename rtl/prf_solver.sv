// Gauss-Newton step of one candidate from its normal equations, with the stop test.
module prf_solver
  import prf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_mode,
  input  logic                                start,
  input  logic [RESULT_WORDS*SUM_BITS-1:0]    res_words,
  input  logic [15:0]                         pose_x,
  input  logic [15:0]                         pose_y,
  input  logic [15:0]                         pose_a,
  input  logic [7:0]                          iter_n,
  input  logic [9:0]                          min_points,
  input  logic [15:0]                         det_min,
  input  logic [15:0]                         step_thr,
  input  logic [15:0]                         astep_thr,
  input  logic [15:0]                         max_step,
  input  logic [15:0]                         max_astep,
  input  logic [7:0]                          iter_max,
  output logic                                done,
  output logic [2:0]                          status,
  output logic [15:0]                         step_dx,
  output logic [15:0]                         step_dy,
  output logic [15:0]                         step_da,
  output logic [15:0]                         new_x,
  output logic [15:0]                         new_y,
  output logic [15:0]                         new_a
);

  // SIZES
  localparam int SUMS = 9;                   // six of H, three of b
  localparam int NORM_BITS = 24;             // sums after the common shift
  localparam int OPERAND_B_BITS = 25;
  localparam int PRODUCT_BITS = NORM_BITS + OPERAND_B_BITS;
  localparam int COFACTOR_BITS = 49;
  localparam int ACC_BITS = 88;
  localparam int DET_BITS = 72;
  localparam int NUM_BITS = 85;
  localparam int QUO_BITS = 17;
  localparam int CHUNK = 24;
  localparam int DET_MIN_SHIFT = 40;

  localparam logic [NORM_BITS-1:0] TURN_PER_RADIAN = NORM_BITS'(10430);
  localparam logic [15:0] WINDOW_X = 16'((ROI_COLS - 1) * 256);
  localparam logic [15:0] WINDOW_Y = 16'((ROI_ROWS - 1) * 256);

  // SEQUENCE
  typedef enum logic [2:0] {
    S_IDLE,
    S_SCALE,
    S_RUN,
    S_DIVIDE,
    S_FINISH
  } state_t;

  // Quantities in order of computation
  localparam logic [2:0] QTY_DET = 3'd0;
  localparam logic [2:0] QTY_N0 = 3'd1;
  localparam logic [2:0] QTY_N1 = 3'd2;
  localparam logic [2:0] QTY_N2 = 3'd3;
  localparam logic [2:0] QTY_ANGLE = 3'd4;   // n2 times 10430

  // Cofactors
  localparam logic [2:0] COF_00 = 3'd0;
  localparam logic [2:0] COF_01 = 3'd1;
  localparam logic [2:0] COF_02 = 3'd2;
  localparam logic [2:0] COF_11 = 3'd3;
  localparam logic [2:0] COF_12 = 3'd4;
  localparam logic [2:0] COF_22 = 3'd5;

  typedef enum logic {
    A_SUM,
    A_TURN
  } a_source_t;

  typedef enum logic [2:0] {
    B_SUM,
    B_ADDER_LOW,
    B_COF_LOW,
    B_COF_HIGH,
    B_ACC_LOW
  } b_source_t;

  typedef enum logic [1:0] {
    COF_HOLD,
    COF_LOAD,
    COF_SUBTRACT,
    COF_ACC
  } cof_op_t;

  typedef enum logic [2:0] {
    ACC_HOLD,
    ACC_LOAD,
    ACC_ADD,
    ACC_ADD_24,
    ACC_ADD_48,
    ACC_ABS
  } acc_op_t;

  state_t     state;
  logic [2:0] quantity;
  logic [1:0] column;
  logic [3:0] phase;
  logic       singular;
  logic [1:0] result_index;

  // DATAPATH REGISTERS
  logic signed [NORM_BITS-1:0]      operand_a;
  logic signed [OPERAND_B_BITS-1:0] operand_b;
  logic signed [PRODUCT_BITS-1:0]   product;
  logic signed [COFACTOR_BITS-1:0]  cofactor;
  logic signed [ACC_BITS-1:0]       acc;
  logic                             acc_negative;
  logic [DET_BITS-1:0]              det_magnitude;
  logic                             det_negative;
  logic                             small_x;
  logic                             small_y;
  logic                             small_a;

  // INPUT SUMS
  logic signed [SUM_BITS-1:0] sums [SUMS];
  logic                       few_points;

  always_comb begin
    for (int i = 0; i < SUMS; i++) begin
      sums[i] = res_words[i*SUM_BITS +: SUM_BITS];
    end
  end

  assign few_points = res_words[RES_COUNT*SUM_BITS +: 10] < min_points;

  // MICRO-OPERATIONS
  // The operations of a cycle are decoded from the sequence counters of the
  // next cycle and registered, so the decode is off the paths from the
  // counters into the fetch select, the operand registers, the shared adder
  // and the divider start. micro_follows_sequence holds them equal to the
  // decode of the current counters.
  localparam int MICRO_BITS = 17;

  logic [3:0]  fetch_index;
  logic        load_a;
  logic        load_b;
  a_source_t   a_source;
  b_source_t   b_source;
  cof_op_t     cof_op;
  acc_op_t     acc_op;
  logic        det_capture;
  logic        divide_start;

  function automatic logic [MICRO_BITS-1:0] micro_operations(
    input state_t     at_state,
    input logic [2:0] at_quantity,
    input logic [1:0] at_column,
    input logic [3:0] at_phase
  );
    logic [3:0] fetch;
    logic       a_load;
    logic       b_load;
    a_source_t  a_from;
    b_source_t  b_from;
    cof_op_t    cof;
    acc_op_t    acc_next;
    logic       det;
    logic       divide;
    logic [2:0] term_cofactor;
    logic [3:0] factor_index;
    logic [3:0] first_a;
    logic [3:0] first_b;
    logic [3:0] second_a;
    logic [3:0] second_b;
    logic       first_term;

    // Terms of det and of each n, as cofactor times factor
    case (at_quantity)
      QTY_N1: begin
        case (at_column)
          2'd0: term_cofactor = COF_01;
          2'd1: term_cofactor = COF_11;
          default: term_cofactor = COF_12;
        endcase
      end
      QTY_N2: begin
        case (at_column)
          2'd0: term_cofactor = COF_02;
          2'd1: term_cofactor = COF_12;
          default: term_cofactor = COF_22;
        endcase
      end
      default: term_cofactor = 3'(at_column);
    endcase
    if (at_quantity == QTY_DET) begin
      factor_index = 4'(RES_HXX + at_column);
    end else begin
      factor_index = 4'(RES_BX + at_column);
    end

    // Cofactor products as sum word indices
    case (term_cofactor)
      COF_00: begin
        first_a = 4'(RES_HYY);
        first_b = 4'(RES_HAA);
        second_a = 4'(RES_HYA);
        second_b = 4'(RES_HYA);
      end
      COF_01: begin
        first_a = 4'(RES_HXA);
        first_b = 4'(RES_HYA);
        second_a = 4'(RES_HXY);
        second_b = 4'(RES_HAA);
      end
      COF_02: begin
        first_a = 4'(RES_HXY);
        first_b = 4'(RES_HYA);
        second_a = 4'(RES_HXA);
        second_b = 4'(RES_HYY);
      end
      COF_11: begin
        first_a = 4'(RES_HXX);
        first_b = 4'(RES_HAA);
        second_a = 4'(RES_HXA);
        second_b = 4'(RES_HXA);
      end
      COF_12: begin
        first_a = 4'(RES_HXY);
        first_b = 4'(RES_HXA);
        second_a = 4'(RES_HXX);
        second_b = 4'(RES_HYA);
      end
      default: begin
        first_a = 4'(RES_HXX);
        first_b = 4'(RES_HYY);
        second_a = 4'(RES_HXY);
        second_b = 4'(RES_HXY);
      end
    endcase

    first_term = (at_quantity == QTY_DET) && (at_column == 2'd0);

    // A term takes eight phases at one fetched sum a cycle. The multiplier has
    // two register stages, so a product is read three cycles after its last
    // operand is loaded, and a term's two chunk products reach the accumulator
    // in phases 1 and 2 of the next term. Both stages run freely, and products
    // of mixed operands are never used.
    fetch = '0;
    a_load = 1'b0;
    b_load = 1'b0;
    a_from = A_SUM;
    b_from = B_SUM;
    cof = COF_HOLD;
    acc_next = ACC_HOLD;
    det = 1'b0;
    divide = 1'b0;
    if (at_state == S_SCALE) begin
      fetch = at_phase;
    end else if (at_state == S_RUN) begin
      if (at_quantity == QTY_ANGLE) begin
        case (at_phase)
          4'd1: acc_next = ACC_ADD;
          4'd2: acc_next = ACC_ADD_24;
          4'd3: begin
            a_load = 1'b1;
            a_from = A_TURN;
            b_load = 1'b1;
            b_from = B_ACC_LOW;
            cof = COF_ACC;
          end
          4'd4: begin
            b_load = 1'b1;
            b_from = B_COF_LOW;
          end
          4'd5: begin
            b_load = 1'b1;
            b_from = B_COF_HIGH;
          end
          4'd6: acc_next = ACC_LOAD;
          4'd7: acc_next = ACC_ADD_24;
          4'd8: acc_next = ACC_ADD_48;
          4'd9: acc_next = ACC_ABS;
          4'd10: divide = 1'b1;
          default: ;
        endcase
      end else begin
        case (at_phase)
          4'd0: begin
            fetch = first_a;
            a_load = 1'b1;
          end
          4'd1: begin
            fetch = first_b;
            b_load = 1'b1;
            if (at_column == 2'd1) begin
              acc_next = ACC_LOAD;
            end else if (!first_term) begin
              acc_next = ACC_ADD;
            end
          end
          4'd2: begin
            fetch = second_a;
            a_load = 1'b1;
            if (!first_term) begin
              acc_next = ACC_ADD_24;
            end
          end
          4'd3: begin
            fetch = second_b;
            b_load = 1'b1;
            if (at_column == 2'd0 && at_quantity != QTY_DET) begin
              acc_next = ACC_ABS;
            end
          end
          4'd4: begin
            cof = COF_LOAD;
            if (at_column == 2'd0) begin
              det = (at_quantity == QTY_N0);
              divide = (at_quantity == QTY_N1) || (at_quantity == QTY_N2);
            end
          end
          4'd6: begin
            fetch = factor_index;
            a_load = 1'b1;
            b_load = 1'b1;
            b_from = B_ADDER_LOW;
            cof = COF_SUBTRACT;
          end
          4'd7: begin
            b_load = 1'b1;
            b_from = B_COF_HIGH;
          end
          default: ;
        endcase
      end
    end
    return {fetch, a_load, b_load, a_from, b_from, cof, acc_next, det, divide};
  endfunction

  state_t                next_state;
  logic [2:0]            next_quantity;
  logic [1:0]            next_column;
  logic [3:0]            next_phase;
  logic [MICRO_BITS-1:0] micro;

  // The reset state decodes to no operation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      micro <= '0;
    end else begin
      micro <= micro_operations(next_state, next_quantity, next_column, next_phase);
    end
  end

  assign fetch_index = micro[16:13];
  assign load_a = micro[12];
  assign load_b = micro[11];
  assign a_source = a_source_t'(micro[10]);
  assign b_source = b_source_t'(micro[9:7]);
  assign cof_op = cof_op_t'(micro[6:5]);
  assign acc_op = acc_op_t'(micro[4:2]);
  assign det_capture = micro[1];
  assign divide_start = micro[0];

  // OPERAND FETCH
  logic [4:0]                  next_shift;
  logic signed [NORM_BITS-1:0] normalized;
  logic signed [ACC_BITS-1:0]  adder_sum;

  // Common shift k: bit j of a sum's sign-change word marks bits j+24 and
  // j+23 that differ, so that the sum fits in 24 bits only after a shift of
  // j+1. The nine words are taken from the sums side by side and joined, so
  // neither the fetch select nor a sign-change register lies ahead of the
  // priority encoder: the sums stand still from the start to the end of the
  // solve. shift_as_fetched holds the shift equal to the one that the scale's
  // fetch sequence, one sum a cycle, accumulates.
  function automatic logic [NORM_BITS-1:0] sign_changes(input logic signed [SUM_BITS-1:0] sum);
    return sum[SUM_BITS-1:NORM_BITS] ^ sum[SUM_BITS-2:NORM_BITS-1];
  endfunction

  function automatic logic [4:0] shift_for(input logic [NORM_BITS-1:0] changes);
    logic [4:0] shift;
    shift = '0;
    for (int j = 0; j < NORM_BITS; j++) begin
      if (changes[j]) begin
        shift = 5'(j + 1);
      end
    end
    return shift;
  endfunction

  logic [NORM_BITS-1:0] all_changes;

  always_comb begin
    all_changes = '0;
    for (int i = 0; i < SUMS; i++) begin
      all_changes |= sign_changes(sums[i]);
    end
    next_shift = shift_for(all_changes);
  end

  // Every sum is shifted before the fetch select, which keeps the shifter off
  // the path from the phase counters to the operand registers. Each sum's
  // shifter has its own copy of the shift, which would otherwise drive the
  // selects of all nine.
  logic                        scale_load;
  logic [SUMS-1:0][4:0]        shift_copy;
  logic signed [NORM_BITS-1:0] shifted [SUMS];

  assign scale_load = (state == S_IDLE && start) || state == S_SCALE;

  for (genvar i = 0; i < SUMS; i++) begin : g_shift
    prf_copy_reg #(
      .WIDTH(5)
    ) u_shift (
      .clk(clk),
      .load(scale_load),
      .d(next_shift),
      .q(shift_copy[i])
    );
  end

  always_comb begin
    for (int i = 0; i < SUMS; i++) begin
      shifted[i] = NORM_BITS'(sums[i] >>> shift_copy[i]);
    end
  end

  // Only shift_as_fetched reads fetched_changes: the scale fetches sum 0 with
  // the start and sums 1 to 8 in its phases 1 to 8.
  logic [NORM_BITS-1:0] fetched_changes;

  always_ff @(posedge clk) begin
    if (scale_load) begin
      fetched_changes <= ((state == S_IDLE) ? '0 : fetched_changes) | sign_changes(sums[fetch_index]);
    end
  end

  assign normalized = shifted[fetch_index];

  always_ff @(posedge clk) begin
    if (load_a) begin
      if (a_source == A_TURN) begin
        operand_a <= TURN_PER_RADIAN;
      end else begin
        operand_a <= normalized;
      end
    end
    if (load_b) begin
      case (b_source)
        B_SUM: operand_b <= OPERAND_B_BITS'(normalized);
        B_ADDER_LOW: operand_b <= {1'b0, adder_sum[CHUNK-1:0]};
        B_COF_LOW: operand_b <= {1'b0, cofactor[CHUNK-1:0]};
        B_COF_HIGH: operand_b <= cofactor[COFACTOR_BITS-1:CHUNK];
        default: operand_b <= {1'b0, acc[CHUNK-1:0]};
      endcase
    end
  end

  // MULTIPLIER
  // The 24 by 25 multiply is split at bits 8 and 16 of operand_b into three
  // partial products of nine bits of operand_b each, which are registered and
  // added in the next cycle. Nine bits make five Booth rows, where the split
  // at bit 12 made seven.
  localparam int SPLIT = 8;
  localparam int PART_BITS = NORM_BITS + SPLIT + 1;
  localparam int HIGH_BITS = NORM_BITS + OPERAND_B_BITS - 2 * SPLIT;

  logic signed [PART_BITS-1:0] partial_low;
  logic signed [PART_BITS-1:0] partial_middle;
  logic signed [HIGH_BITS-1:0] partial_high;

  always_ff @(posedge clk) begin
    partial_low <= operand_a * signed'({1'b0, operand_b[SPLIT-1:0]});
    partial_middle <= operand_a * signed'({1'b0, operand_b[2*SPLIT-1:SPLIT]});
    partial_high <= operand_a * signed'(operand_b[OPERAND_B_BITS-1:2*SPLIT]);
    product <= (PRODUCT_BITS'(partial_high) <<< (2 * SPLIT)) + (PRODUCT_BITS'(partial_middle) <<< SPLIT)
               + PRODUCT_BITS'(partial_low);
  end

  // SHARED ADDER
  logic signed [ACC_BITS-1:0] wide_product;
  logic signed [ACC_BITS-1:0] adder_x;
  logic signed [ACC_BITS-1:0] adder_y;
  logic                       adder_carry;

  assign wide_product = ACC_BITS'(product);

  always_comb begin
    adder_x = '0;
    adder_y = wide_product;
    adder_carry = 1'b0;
    if (cof_op == COF_SUBTRACT) begin
      adder_x = ACC_BITS'(cofactor);
      adder_y = ~wide_product;
      adder_carry = 1'b1;
    end else begin
      case (acc_op)
        ACC_ADD: adder_x = acc;
        ACC_ADD_24: begin
          adder_x = acc;
          adder_y = wide_product <<< CHUNK;
        end
        ACC_ADD_48: begin
          adder_x = acc;
          adder_y = wide_product <<< (2 * CHUNK);
        end
        ACC_ABS: begin
          adder_y = ~acc;
          adder_carry = 1'b1;
        end
        default: ;
      endcase
    end
    adder_sum = adder_x + adder_y + ACC_BITS'(adder_carry);
  end

  always_ff @(posedge clk) begin
    case (cof_op)
      COF_LOAD: cofactor <= product;
      COF_SUBTRACT: cofactor <= adder_sum[COFACTOR_BITS-1:0];
      COF_ACC: cofactor <= acc[CHUNK+COFACTOR_BITS-1:CHUNK];
      default: ;
    endcase

    case (acc_op)
      ACC_HOLD: ;
      ACC_ABS: begin
        acc_negative <= acc[ACC_BITS-1];
        if (acc[ACC_BITS-1]) begin
          acc <= adder_sum;
        end
      end
      default: acc <= adder_sum;
    endcase

    if (det_capture) begin
      det_magnitude <= acc[DET_BITS-1:0];
      det_negative <= acc_negative;
    end
  end

  // DIVIDER
  logic [NUM_BITS-1:0] numerator;
  logic                divide_done;
  logic [QUO_BITS-1:0] quotient_magnitude;
  logic [QUO_BITS-1:0] quotient_bits;
  logic                quotient_saturated;
  logic                quotient_negative;

  always_comb begin
    if (quantity == QTY_ANGLE) begin
      numerator = acc[NUM_BITS-1:0];
    end else begin
      numerator = {acc[NUM_BITS-9:0], 8'd0};   // 256 * n
    end
  end

  prf_divider #(
    .NUM_BITS(NUM_BITS),
    .DEN_BITS(DET_BITS),
    .QUO_BITS(QUO_BITS)
  ) u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divide_start),
    .numerator(numerator),
    .denominator(det_magnitude),
    .negative(acc_negative ^ det_negative),
    .done(divide_done),
    .magnitude(quotient_magnitude),
    .quotient(quotient_bits),
    .saturated(quotient_saturated),
    .quotient_negative(quotient_negative)
  );

  // STEP CLAMP AND POSE UPDATE
  logic [15:0]        step_limit;
  logic [15:0]        threshold;
  logic [15:0]        pose_term;
  logic [QUO_BITS-1:0] clamped;
  logic [15:0]        step_value;
  logic signed [17:0] moved;
  logic [15:0]        moved_saturated;
  logic               det_small;
  logic               outside;

  // The limits follow result_index one cycle late, which keeps their select
  // off the path from the quotient to the new pose. result_index changes only
  // at the end of a divide or at the start, and every divide takes many cycles.
  always_ff @(posedge clk) begin
    if (result_index == 2'd2) begin
      step_limit <= max_astep;
      threshold <= astep_thr;
    end else begin
      step_limit <= max_step;
      threshold <= step_thr;
    end
    // The table keeps 16-bit steps, so a limit above 0x7FFF acts as 0x7FFF
    if ((result_index == 2'd2) ? max_astep[15] : max_step[15]) begin
      step_limit <= 16'h7FFF;
    end
  end

  always_comb begin
    case (result_index)
      2'd0: pose_term = pose_x;
      2'd1: pose_term = pose_y;
      default: pose_term = pose_a;
    endcase

    // A saturated quotient (all ones) lies above any 16-bit limit, so the
    // saturation selects the limit beside the compare and not ahead of it.
    // clamp_as_decided holds this equal to the clamp of the magnitude.
    if (quotient_saturated || quotient_bits > QUO_BITS'(step_limit)) begin
      clamped = QUO_BITS'(step_limit);
    end else begin
      clamped = quotient_bits;
    end

    if (quotient_negative) begin
      step_value = -16'(clamped);
    end else begin
      step_value = 16'(clamped);
    end
    moved = 18'(signed'(pose_term)) + (18'(clamped) ^ {18{quotient_negative}}) + 18'(quotient_negative);

    if (moved > 18'sd32767) begin
      moved_saturated = 16'h7FFF;
    end else if (moved < -18'sd32768) begin
      moved_saturated = 16'h8000;
    end else begin
      moved_saturated = moved[15:0];
    end
  end

  // A zero determinant is singular at any DET_MIN, which keeps the divider
  // away from a zero divisor.
  assign det_small = (acc[DET_BITS-1:DET_MIN_SHIFT+16] == '0)
                     && ((acc[DET_MIN_SHIFT+15:DET_MIN_SHIFT] < det_min) || (acc[DET_MIN_SHIFT+15:0] == '0));
  // Unsigned compares, so a negative coordinate is outside as well
  assign outside = (new_x > WINDOW_X) || (new_y > WINDOW_Y);

  // SEQUENCE COUNTERS
  always_comb begin
    next_state = state;
    next_quantity = quantity;
    next_column = column;
    next_phase = phase;
    case (state)
      S_IDLE: begin
        if (start) begin
          next_quantity = QTY_DET;
          next_column = '0;
          next_phase = 4'd1;
          if (few_points) begin
            next_state = S_FINISH;
          end else begin
            next_state = S_SCALE;
          end
        end
      end

      S_SCALE: begin
        if (phase == 4'(SUMS - 1)) begin
          next_phase = '0;
          next_state = S_RUN;
        end else begin
          next_phase = phase + 1'b1;
        end
      end

      S_RUN: begin
        if (det_capture && det_small) begin
          next_state = S_FINISH;
        end else if (quantity == QTY_ANGLE) begin
          if (divide_start) begin
            next_state = S_DIVIDE;
          end else begin
            next_phase = phase + 1'b1;
          end
        end else if (phase == 4'd7) begin
          next_phase = '0;
          if (column == 2'd2) begin
            next_column = '0;
            next_quantity = quantity + 1'b1;
          end else begin
            next_column = column + 1'b1;
          end
        end else begin
          next_phase = phase + 1'b1;
        end
      end

      S_DIVIDE: begin
        if (divide_done && result_index == 2'd2) begin
          next_state = S_FINISH;
        end
      end

      default: next_state = S_IDLE;
    endcase
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      quantity <= QTY_DET;
      column <= '0;
      phase <= '0;
      singular <= 1'b0;
      result_index <= '0;
      done <= 1'b0;
      status <= STAT_RUNNING;
    end else begin
      done <= (state == S_FINISH);
      if (divide_done) begin
        result_index <= result_index + 1'b1;
      end

      state <= next_state;
      quantity <= next_quantity;
      column <= next_column;
      phase <= next_phase;

      case (state)
        S_IDLE: begin
          if (start) begin
            result_index <= '0;
            singular <= few_points;
          end
        end

        S_RUN: begin
          if (det_capture && det_small) begin
            singular <= 1'b1;
          end
        end

        S_SCALE, S_DIVIDE: ;

        default: begin
          if (singular) begin
            status <= STAT_SINGULAR;
          end else if (small_x && small_y && small_a) begin
            status <= STAT_CONVERGED;
          end else if (iter_n >= iter_max) begin
            status <= STAT_LIMITED;
          end else if (outside) begin
            status <= STAT_LOST;
          end else begin
            status <= STAT_RUNNING;
          end
        end
      endcase
    end
  end

  // RESULTS
  // A stopped candidate keeps the pose that was scored, so the pose outputs
  // fall back to the inputs unless the candidate keeps running.
  always_ff @(posedge clk) begin
    if (divide_done) begin
      case (result_index)
        2'd0: begin
          step_dx <= step_value;
          new_x <= moved_saturated;
          small_x <= clamped < QUO_BITS'(threshold);
        end
        2'd1: begin
          step_dy <= step_value;
          new_y <= moved_saturated;
          small_y <= clamped < QUO_BITS'(threshold);
        end
        default: begin
          step_da <= step_value;
          new_a <= moved[15:0];
          small_a <= clamped < QUO_BITS'(threshold);
        end
      endcase
    end

    if (state == S_FINISH) begin
      if (singular) begin
        step_dx <= '0;
        step_dy <= '0;
        step_da <= '0;
      end
      if (singular || (small_x && small_y && small_a) || iter_n >= iter_max || outside) begin
        new_x <= pose_x;
        new_y <= pose_y;
        new_a <= pose_a;
      end
    end
  end

  micro_follows_sequence: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    micro == micro_operations(state, quantity, column, phase));
  shift_as_fetched: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    state != S_RUN || shift_copy[0] == shift_for(fetched_changes));
  shift_copies: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) state == S_IDLE || shift_copy == {SUMS{shift_copy[0]}});
  clamp_as_decided: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !divide_done
    || clamped == ((quotient_magnitude > QUO_BITS'(step_limit)) ? QUO_BITS'(step_limit) : quotient_magnitude));
  limits_follow_index: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !divide_done
    || step_limit == ((result_index == 2'd2) ? (max_astep[15] ? 16'h7FFF : max_astep) : (max_step[15] ? 16'h7FFF : max_step))
    && threshold == ((result_index == 2'd2) ? astep_thr : step_thr));

endmodule
