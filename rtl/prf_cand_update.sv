// Candidate preparation at START and the solve and table update after each pass.
module prf_cand_update
  import prf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_mode,

  // JOB PARAMETERS
  input  logic [6:0]                        cand_count,
  input  logic [15:0]                       step_thr,
  input  logic [15:0]                       astep_thr,
  input  logic [15:0]                       max_step,
  input  logic [15:0]                       max_astep,
  input  logic [7:0]                        iter_max,
  input  logic [9:0]                        min_points,
  input  logic [15:0]                       det_min,

  // CONTROL
  input  logic                              prepare,
  output logic                              prepare_done,
  input  logic                              solve_enable,
  output logic                              idle,
  output logic [CANDIDATES-1:0]             running,

  // RESULT BUFFERS
  input  logic                              solve_ready,
  input  logic [3:0]                        solve_group,
  input  logic [3:0]                        solve_active,
  input  logic [RESULT_WORDS*SUM_BITS-1:0]  solve_words,
  output logic                              solve_next,
  input  logic                              solve_rotating,
  output logic                              solve_release,

  // TABLE CLIENT
  output logic                              table_request,
  output logic                              table_write,
  output logic [7:0]                        table_addr,
  output logic [63:0]                       table_wdata,
  input  logic                              table_grant,
  input  logic                              table_read_valid,
  input  logic [63:0]                       table_data
);

  typedef enum logic [3:0] {
    IDLE,
    NEXT,
    READ_POSE,
    READ_STEP,
    WAIT_DATA,
    SOLVE,
    TRIG,
    WRITE_SCORE,
    WRITE_STEP,
    WRITE_POSE,
    WRITE_TRIG
  } state_t;

  state_t     state;
  logic       preparing;
  logic [6:0] candidate;                   // up to CAND_COUNT while preparing
  logic [2:0] slot_count;                  // 4 once the buffer is done
  logic [1:0] returns;
  logic [1:0] returns_needed;
  logic       wait_done;

  logic [63:0] pose;                       // word 0 as scored
  logic [7:0]  iteration;

  // SOLVER AND TRIG
  logic        solver_start;
  logic        solver_done;
  logic [2:0]  status;
  logic [15:0] step_dx;
  logic [15:0] step_dy;
  logic [15:0] step_da;
  logic [15:0] new_x;
  logic [15:0] new_y;
  logic [15:0] new_a;
  logic        keep_running;

  logic        trig_start;
  logic        trig_done;
  logic [15:0] trig_angle;
  logic [15:0] cos_value;
  logic [15:0] sin_value;
  logic [15:0] sc_value;
  logic [15:0] ss_value;

  prf_solver u_solver (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .start      (solver_start),
    .res_words  (solve_words),
    .pose_x     (pose[15:0]),
    .pose_y     (pose[31:16]),
    .pose_a     (pose[47:32]),
    .iter_n     (iteration),
    .min_points (min_points),
    .det_min    (det_min),
    .step_thr   (step_thr),
    .astep_thr  (astep_thr),
    .max_step   (max_step),
    .max_astep  (max_astep),
    .iter_max   (iter_max),
    .done       (solver_done),
    .status     (status),
    .step_dx    (step_dx),
    .step_dy    (step_dy),
    .step_da    (step_da),
    .new_x      (new_x),
    .new_y      (new_y),
    .new_a      (new_a)
  );

  assign keep_running = status == STAT_RUNNING;
  assign trig_angle = preparing ? pose[47:32] : new_a;

  prf_pose_trig u_trig (
    .clk   (clk),
    .rst_n (rst_n),
    .start (trig_start),
    .angle (trig_angle),
    .scale (pose[63:48]),
    .done  (trig_done),
    .cos   (cos_value),
    .sin   (sin_value),
    .sc    (sc_value),
    .ss    (ss_value)
  );

  // TABLE REQUESTS
  logic [1:0] word;

  always_comb begin
    table_request = 1'b0;
    table_write = 1'b1;
    word = 2'd0;
    case (state)
      READ_POSE: begin
        table_request = 1'b1;
        table_write = 1'b0;
      end
      READ_STEP: begin
        table_request = 1'b1;
        table_write = 1'b0;
        word = 2'd2;
      end
      WRITE_SCORE: begin
        table_request = 1'b1;
        word = 2'd1;
      end
      WRITE_STEP: begin
        table_request = 1'b1;
        word = 2'd2;
      end
      WRITE_POSE: begin
        table_request = 1'b1;
      end
      WRITE_TRIG: begin
        table_request = 1'b1;
        word = 2'd3;
      end
      default: begin
      end
    endcase
  end

  assign table_addr = {candidate[5:0], word};

  // Preparation writes zero to words 1 and 2.
  always_comb begin
    case (word)
      2'd0: table_wdata = {pose[63:48], new_a, new_y, new_x};
      2'd1: table_wdata = preparing ? '0 : {6'd0, solve_words[SUM_BITS*RES_COUNT +: 10], solve_words[SUM_BITS*RES_SCORE +: SUM_BITS]};
      2'd2: table_wdata = preparing ? '0 : {5'd0, status, iteration, step_da, step_dy, step_dx};
      default: table_wdata = {ss_value, sc_value, sin_value, cos_value};
    endcase
  end

  // READ RETURNS
  // Returns are counted rather than matched to states, because a pose read
  // of the pass controller can delay the second read past the first return.
  assign wait_done = returns == returns_needed;

  logic pose_clk;

  prf_clock_gate u_pose_gate (
    .clk       (clk),
    .enable    (table_read_valid && returns == 2'd0),
    .scan_mode (scan_mode),
    .gated_clk (pose_clk)
  );

  always_ff @(posedge pose_clk) begin
    pose <= table_data;
  end

  always_ff @(posedge clk) begin
    if (table_read_valid && returns == 2'd1) begin
      iteration <= table_data[55:48] + 8'd1;
    end
  end

  // SEQUENCE
  logic solver_start_seen;
  logic trig_start_seen;

  // The buffer turns to the next slot once the score of this one is
  // written, and never after slot 3.
  assign solve_next = !preparing && slot_count != 3'd3 && ((state == WRITE_SCORE && table_grant) || (state == NEXT && !solve_rotating && !slot_count[2] && !solve_active[slot_count[1:0]]));
  assign prepare_done = state == NEXT && preparing && candidate == cand_count;
  assign solve_release = state == NEXT && !preparing && !solve_rotating && slot_count[2];
  assign solver_start = state == SOLVE && !solver_start_seen;
  assign trig_start = state == TRIG && !trig_start_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      preparing <= 1'b0;
      candidate <= '0;
      slot_count <= '0;
      returns <= '0;
      returns_needed <= '0;
      solver_start_seen <= 1'b0;
      trig_start_seen <= 1'b0;
      running <= '0;
    end else begin
      solver_start_seen <= state == SOLVE;
      trig_start_seen <= state == TRIG;
      if (table_read_valid) begin
        returns <= returns + 2'd1;
      end

      case (state)
        IDLE: begin
          if (prepare) begin
            preparing <= 1'b1;
            candidate <= '0;
            running <= '0;
            state <= NEXT;
          end else if (solve_enable && solve_ready) begin
            preparing <= 1'b0;
            slot_count <= '0;
            state <= NEXT;
          end
        end

        NEXT: begin
          returns <= '0;
          if (!preparing && solve_rotating) begin
            state <= NEXT;
          end else if (preparing) begin
            returns_needed <= 2'd1;
            if (candidate == cand_count) begin
              state <= IDLE;
            end else begin
              state <= READ_POSE;
            end
          end else begin
            returns_needed <= 2'd2;
            candidate <= {1'b0, solve_group, slot_count[1:0]};
            if (slot_count[2]) begin
              state <= IDLE;
            end else if (solve_active[slot_count[1:0]]) begin
              state <= READ_POSE;
            end else begin
              slot_count <= slot_count + 3'd1;
            end
          end
        end

        READ_POSE: begin
          if (table_grant && preparing) begin
            state <= WAIT_DATA;
          end else if (table_grant) begin
            state <= READ_STEP;
          end
        end

        READ_STEP: begin
          if (table_grant) begin
            state <= WAIT_DATA;
          end
        end

        WAIT_DATA: begin
          if (wait_done && preparing) begin
            state <= TRIG;
          end else if (wait_done && !solve_rotating) begin
            state <= SOLVE;
          end
        end

        SOLVE: begin
          if (solver_done && keep_running) begin
            state <= TRIG;
          end else if (solver_done) begin
            state <= WRITE_SCORE;
          end
        end

        TRIG: begin
          if (trig_done) begin
            state <= WRITE_SCORE;
          end
        end

        WRITE_SCORE: begin
          if (table_grant) begin
            state <= WRITE_STEP;
          end
        end

        WRITE_STEP: begin
          if (table_grant) begin
            if (preparing) begin
              state <= WRITE_TRIG;
            end else if (keep_running) begin
              state <= WRITE_POSE;
            end else begin
              running[candidate[5:0]] <= 1'b0;
              slot_count <= slot_count + 3'd1;
              state <= NEXT;
            end
          end
        end

        WRITE_POSE: begin
          if (table_grant) begin
            state <= WRITE_TRIG;
          end
        end

        WRITE_TRIG: begin
          if (table_grant) begin
            if (preparing) begin
              running[candidate[5:0]] <= 1'b1;
              candidate <= candidate + 7'd1;
            end else begin
              slot_count <= slot_count + 3'd1;
            end
            state <= NEXT;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign idle = state == IDLE;

endmodule
