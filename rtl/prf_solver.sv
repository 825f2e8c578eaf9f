// Gauss-Newton step of one candidate from its normal equations, with the stop test.
module prf_solver
  import prf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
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
  logic [NORM_BITS-1:0]             sign_change;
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
  logic [3:0]  fetch_index;
  logic        load_a;
  logic        load_b;
  a_source_t   a_source;
  b_source_t   b_source;
  cof_op_t     cof_op;
  acc_op_t     acc_op;
  logic        det_capture;
  logic        divide_start;
  logic [2:0]  term_cofactor;
  logic [3:0]  factor_index;
  logic [3:0]  first_a;
  logic [3:0]  first_b;
  logic [3:0]  second_a;
  logic [3:0]  second_b;
  logic        first_term;

  // Terms of det and of each n, as cofactor times factor
  always_comb begin
    case (quantity)
      QTY_N1: begin
        case (column)
          2'd0: term_cofactor = COF_01;
          2'd1: term_cofactor = COF_11;
          default: term_cofactor = COF_12;
        endcase
      end
      QTY_N2: begin
        case (column)
          2'd0: term_cofactor = COF_02;
          2'd1: term_cofactor = COF_12;
          default: term_cofactor = COF_22;
        endcase
      end
      default: term_cofactor = 3'(column);
    endcase
    if (quantity == QTY_DET) begin
      factor_index = 4'(RES_HXX + column);
    end else begin
      factor_index = 4'(RES_BX + column);
    end
  end

  // Cofactor products as sum word indices
  always_comb begin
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
  end

  assign first_term = (quantity == QTY_DET) && (column == 2'd0);

  // A term takes eight phases at one fetched sum a cycle. The multiplier has
  // two register stages, so a product is read three cycles after its last
  // operand is loaded, and a term's two chunk products reach the accumulator
  // in phases 1 and 2 of the next term. Both stages run freely, and products
  // of mixed operands are never used.
  always_comb begin
    fetch_index = '0;
    load_a = 1'b0;
    load_b = 1'b0;
    a_source = A_SUM;
    b_source = B_SUM;
    cof_op = COF_HOLD;
    acc_op = ACC_HOLD;
    det_capture = 1'b0;
    divide_start = 1'b0;
    if (state == S_SCALE) begin
      fetch_index = phase;
    end else if (state == S_RUN) begin
      if (quantity == QTY_ANGLE) begin
        case (phase)
          4'd1: acc_op = ACC_ADD;
          4'd2: acc_op = ACC_ADD_24;
          4'd3: begin
            load_a = 1'b1;
            a_source = A_TURN;
            load_b = 1'b1;
            b_source = B_ACC_LOW;
            cof_op = COF_ACC;
          end
          4'd4: begin
            load_b = 1'b1;
            b_source = B_COF_LOW;
          end
          4'd5: begin
            load_b = 1'b1;
            b_source = B_COF_HIGH;
          end
          4'd6: acc_op = ACC_LOAD;
          4'd7: acc_op = ACC_ADD_24;
          4'd8: acc_op = ACC_ADD_48;
          4'd9: acc_op = ACC_ABS;
          4'd10: divide_start = 1'b1;
          default: ;
        endcase
      end else begin
        case (phase)
          4'd0: begin
            fetch_index = first_a;
            load_a = 1'b1;
          end
          4'd1: begin
            fetch_index = first_b;
            load_b = 1'b1;
            if (column == 2'd1) begin
              acc_op = ACC_LOAD;
            end else if (!first_term) begin
              acc_op = ACC_ADD;
            end
          end
          4'd2: begin
            fetch_index = second_a;
            load_a = 1'b1;
            if (!first_term) begin
              acc_op = ACC_ADD_24;
            end
          end
          4'd3: begin
            fetch_index = second_b;
            load_b = 1'b1;
            if (column == 2'd0 && quantity != QTY_DET) begin
              acc_op = ACC_ABS;
            end
          end
          4'd4: begin
            cof_op = COF_LOAD;
            if (column == 2'd0) begin
              det_capture = (quantity == QTY_N0);
              divide_start = (quantity == QTY_N1) || (quantity == QTY_N2);
            end
          end
          4'd6: begin
            fetch_index = factor_index;
            load_a = 1'b1;
            load_b = 1'b1;
            b_source = B_ADDER_LOW;
            cof_op = COF_SUBTRACT;
          end
          4'd7: begin
            load_b = 1'b1;
            b_source = B_COF_HIGH;
          end
          default: ;
        endcase
      end
    end
  end

  // OPERAND FETCH
  logic signed [SUM_BITS-1:0]  fetched;
  logic [NORM_BITS-1:0]        fetched_change;
  logic [NORM_BITS-1:0]        next_sign_change;
  logic [4:0]                  next_shift;
  logic [4:0]                  shift;
  logic signed [NORM_BITS-1:0] normalized;
  logic signed [ACC_BITS-1:0]  adder_sum;

  assign fetched = sums[fetch_index];
  assign fetched_change = fetched[SUM_BITS-1:NORM_BITS] ^ fetched[SUM_BITS-2:NORM_BITS-1];

  always_comb begin
    if (state == S_IDLE) begin
      next_sign_change = fetched_change;
    end else begin
      next_sign_change = sign_change | fetched_change;
    end
  end

  // Common shift k: bit j of sign_change marks a sum whose bits j+24 and
  // j+23 differ, which fits in 24 bits only after a shift of j+1. The shift
  // is registered with sign_change, which keeps the priority encoder off the
  // path to the operand registers.
  always_comb begin
    next_shift = '0;
    for (int j = 0; j < NORM_BITS; j++) begin
      if (next_sign_change[j]) begin
        next_shift = 5'(j + 1);
      end
    end
  end

  // Every sum is shifted before the fetch select, which keeps the shifter off
  // the path from the phase counters to the operand registers.
  logic signed [NORM_BITS-1:0] shifted [SUMS];

  always_comb begin
    for (int i = 0; i < SUMS; i++) begin
      shifted[i] = NORM_BITS'(sums[i] >>> shift);
    end
  end

  assign normalized = shifted[fetch_index];

  always_ff @(posedge clk) begin
    if ((state == S_IDLE && start) || state == S_SCALE) begin
      sign_change <= next_sign_change;
      shift <= next_shift;
    end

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
  // The 24 by 25 multiply is split at bit 12 of operand_b into two partial
  // products, which are registered and added in the next cycle.
  localparam int SPLIT = 12;
  localparam int LOW_BITS = NORM_BITS + SPLIT + 1;
  localparam int HIGH_BITS = NORM_BITS + OPERAND_B_BITS - SPLIT;

  logic signed [LOW_BITS-1:0]  partial_low;
  logic signed [HIGH_BITS-1:0] partial_high;

  always_ff @(posedge clk) begin
    partial_low <= operand_a * signed'({1'b0, operand_b[SPLIT-1:0]});
    partial_high <= operand_a * signed'(operand_b[OPERAND_B_BITS-1:SPLIT]);
    product <= (PRODUCT_BITS'(partial_high) <<< SPLIT) + PRODUCT_BITS'(partial_low);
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

    if (quotient_magnitude > QUO_BITS'(step_limit)) begin
      clamped = QUO_BITS'(step_limit);
    end else begin
      clamped = quotient_magnitude;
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

      case (state)
        S_IDLE: begin
          if (start) begin
            quantity <= QTY_DET;
            column <= '0;
            phase <= 4'd1;
            result_index <= '0;
            singular <= few_points;
            if (few_points) begin
              state <= S_FINISH;
            end else begin
              state <= S_SCALE;
            end
          end
        end

        S_SCALE: begin
          if (phase == 4'(SUMS - 1)) begin
            phase <= '0;
            state <= S_RUN;
          end else begin
            phase <= phase + 1'b1;
          end
        end

        S_RUN: begin
          if (det_capture && det_small) begin
            singular <= 1'b1;
            state <= S_FINISH;
          end else if (quantity == QTY_ANGLE) begin
            if (divide_start) begin
              state <= S_DIVIDE;
            end else begin
              phase <= phase + 1'b1;
            end
          end else if (phase == 4'd7) begin
            phase <= '0;
            if (column == 2'd2) begin
              column <= '0;
              quantity <= quantity + 1'b1;
            end else begin
              column <= column + 1'b1;
            end
          end else begin
            phase <= phase + 1'b1;
          end
        end

        S_DIVIDE: begin
          if (divide_done && result_index == 2'd2) begin
            state <= S_FINISH;
          end
        end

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
          state <= S_IDLE;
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

  limits_follow_index: assert property (@(posedge clk) disable iff (!rst_n) !divide_done
    || step_limit == ((result_index == 2'd2) ? (max_astep[15] ? 16'h7FFF : max_astep) : (max_step[15] ? 16'h7FFF : max_step))
    && threshold == ((result_index == 2'd2) ? astep_thr : step_thr));

endmodule
