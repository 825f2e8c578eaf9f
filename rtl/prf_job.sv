// Job engine: template and table memories, passes, solves and ranking.
module prf_job
  import prf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,

  // JOB CONTROL
  input  logic                       job_start,
  input  logic [9:0]                 tpl_len,
  input  logic [6:0]                 cand_count,
  input  logic [15:0]                step_thr,
  input  logic [15:0]                astep_thr,
  input  logic [15:0]                max_step,
  input  logic [15:0]                max_astep,
  input  logic [7:0]                 iter_max,
  input  logic [9:0]                 min_points,
  input  logic [15:0]                det_min,
  output logic                       job_done,
  output logic [15:0]                pass_count,
  output logic [31:0]                pass_span,
  output logic [31:0]                job_cycles,

  // RAM WINDOWS
  input  logic                       win_valid,
  input  logic                       win_table,
  input  logic                       win_write,
  input  logic [8:0]                 win_word,
  input  logic                       win_half,
  input  logic [31:0]                win_wdata,
  output logic                       win_done,
  output logic [31:0]                win_rdata,

  // PIXEL BEATS
  input  logic                       pix_valid,
  input  logic [9:0]                 pix_index,
  input  logic [63:0]                pix_data,

  // PARTITIONS
  output logic                       feed_valid,
  output logic [1:0]                 feed_kind,
  output logic [9:0]                 feed_addr,
  output logic [63:0]                feed_data,
  input  logic [3:0]                 res_valid,
  input  logic [3:0][SUM_BITS-1:0]   res_data,

  // BIST
  input  logic                       bist_run,
  output logic [1:0]                 bist_done,             // [0] template, [1] table
  output logic [1:0]                 bist_fail
);

  // JOB PHASES
  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    RUN,
    RANK
  } phase_t;

  phase_t phase;

  logic                  prepare_done;
  logic                  update_idle;
  logic                  buffers_idle;
  logic [CANDIDATES-1:0] running;
  logic                  rank_start;
  logic                  rank_done;

  assign rank_start = phase == RUN && running == '0 && buffers_idle && update_idle;
  assign job_done = rank_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      job_cycles <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (job_start) begin
            phase <= PREPARE;
          end
        end
        PREPARE: begin
          if (prepare_done) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (rank_start) begin
            phase <= RANK;
          end
        end
        RANK: begin
          if (rank_done) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase

      if (job_start) begin
        job_cycles <= '0;
      end else if (phase != IDLE) begin
        job_cycles <= job_cycles + 32'd1;
      end
    end
  end

  // TEMPLATE STORE
  logic        point_read;
  logic [8:0]  point_addr;
  logic        template_read_valid;
  logic [63:0] template_data;

  prf_template_store u_template (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .point_read        (point_read),
    .point_addr        (point_addr),
    .window_request    (win_valid && !win_table),
    .window_write      (win_write),
    .window_addr       (win_word),
    .window_half       (win_half),
    .window_wdata      (win_wdata),
    .window_read_valid (template_read_valid),
    .read_data         (template_data),
    .bist_start        (bist_run),
    .bist_done         (bist_done[0]),
    .bist_fail         (bist_fail[0])
  );

  // CANDIDATE TABLE
  logic        pose_read;
  logic [7:0]  pose_addr;
  logic        client_request;
  logic        client_write;
  logic [7:0]  client_addr;
  logic [63:0] client_wdata;
  logic [1:0]  client_mask;
  logic        client_grant;
  logic        table_read_valid;
  logic [63:0] table_data;

  prf_cand_table u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .pass_read         (pose_read),
    .pass_addr         (pose_addr),
    .client_request    (client_request),
    .client_write      (client_write),
    .client_addr       (client_addr),
    .client_wdata      (client_wdata),
    .client_mask       (client_mask),
    .client_grant      (client_grant),
    .client_read_valid (table_read_valid),
    .read_data         (table_data),
    .bist_start        (bist_run),
    .bist_done         (bist_done[1]),
    .bist_fail         (bist_fail[1])
  );

  // TABLE CLIENTS
  // Window accesses, the update sequence and ranking use the table in
  // different phases, so a fixed order of selection is enough.
  logic        window_table_request;
  logic        update_request;
  logic        update_write;
  logic [7:0]  update_addr;
  logic [63:0] update_wdata;
  logic        rank_request;
  logic        rank_write;
  logic [7:0]  rank_addr;
  logic [63:0] rank_wdata;

  assign window_table_request = win_valid && win_table;
  assign client_request = update_request || rank_request || window_table_request;

  always_comb begin
    if (update_request) begin
      client_write = update_write;
      client_addr = update_addr;
      client_wdata = update_wdata;
      client_mask = 2'b11;
    end else if (rank_request) begin
      client_write = rank_write;
      client_addr = rank_addr;
      client_wdata = rank_wdata;
      client_mask = 2'b11;
    end else begin
      client_write = win_write;
      client_addr = win_word[7:0];
      client_wdata = {win_wdata, win_wdata};
      client_mask = {win_half, !win_half};
    end
  end

  // WINDOW COMPLETION
  logic window_read_pending;
  logic window_read_table;
  logic window_read_half;
  logic window_read_return;

  assign window_read_return = window_read_pending && (window_read_table ? table_read_valid : template_read_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read_pending <= 1'b0;
      window_read_table <= 1'b0;
      window_read_half <= 1'b0;
      win_done <= 1'b0;
    end else begin
      win_done <= (win_valid && win_write) || window_read_return;
      if (win_valid && !win_write) begin
        window_read_pending <= 1'b1;
        window_read_table <= win_table;
        window_read_half <= win_half;
      end else if (window_read_return) begin
        window_read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_read_return && window_read_table) begin
      win_rdata <= window_read_half ? table_data[63:32] : table_data[31:0];
    end else if (window_read_return) begin
      win_rdata <= window_read_half ? template_data[63:32] : template_data[31:0];
    end
  end

  // The table answers a window access in the same cycle, because nothing
  // else uses it while the core is idle.
  window_granted: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(window_table_request && !client_grant));

  // RESULT BUFFERS
  logic                             alloc;
  logic [3:0]                       alloc_group;
  logic [3:0]                       alloc_active;
  logic                             alloc_free;
  logic [GROUPS-1:0]                group_pending;
  logic                             solve_ready;
  logic [3:0]                       solve_group;
  logic [3:0]                       solve_active;
  logic                             solve_next;
  logic                             solve_rotating;
  logic [RESULT_WORDS*SUM_BITS-1:0] solve_words;
  logic                             solve_release;

  prf_result_buffer u_results (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .clear         (job_start),
    .alloc         (alloc),
    .alloc_group   (alloc_group),
    .alloc_active  (alloc_active),
    .alloc_free    (alloc_free),
    .group_pending (group_pending),
    .idle          (buffers_idle),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .solve_ready   (solve_ready),
    .solve_group   (solve_group),
    .solve_active  (solve_active),
    .solve_next     (solve_next),
    .solve_rotating (solve_rotating),
    .solve_words   (solve_words),
    .solve_release (solve_release)
  );

  // PASS CONTROLLER
  logic        pass_valid;
  logic [1:0]  pass_kind;
  logic [9:0]  pass_addr;
  logic        pass_point;
  logic [63:0] pass_word;

  prf_pass_ctrl u_pass (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .clear         (job_start),
    .run           (phase == RUN),
    .tpl_len       (tpl_len),
    .running       (running),
    .alloc_free    (alloc_free),
    .group_pending (group_pending),
    .alloc         (alloc),
    .alloc_group   (alloc_group),
    .alloc_active  (alloc_active),
    .table_read    (pose_read),
    .table_addr    (pose_addr),
    .table_data    (table_data),
    .point_read    (point_read),
    .point_addr    (point_addr),
    .pass_valid    (pass_valid),
    .pass_kind     (pass_kind),
    .pass_addr     (pass_addr),
    .pass_point    (pass_point),
    .pass_word     (pass_word),
    .pass_count    (pass_count),
    .pass_span     (pass_span)
  );

  // PREPARATION, SOLVE AND UPDATE
  prf_cand_update u_update (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .cand_count       (cand_count),
    .step_thr         (step_thr),
    .astep_thr        (astep_thr),
    .max_step         (max_step),
    .max_astep        (max_astep),
    .iter_max         (iter_max),
    .min_points       (min_points),
    .det_min          (det_min),
    .prepare          (job_start),
    .prepare_done     (prepare_done),
    .solve_enable     (phase == RUN),
    .idle             (update_idle),
    .running          (running),
    .solve_ready      (solve_ready),
    .solve_group      (solve_group),
    .solve_active     (solve_active),
    .solve_next       (solve_next),
    .solve_rotating   (solve_rotating),
    .solve_words      (solve_words),
    .solve_release    (solve_release),
    .table_request    (update_request),
    .table_write      (update_write),
    .table_addr       (update_addr),
    .table_wdata      (update_wdata),
    .table_grant      (client_grant),
    .table_read_valid (table_read_valid),
    .table_data       (table_data)
  );

  // RANKING
  prf_rank u_rank (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (rank_start),
    .cand_count       (cand_count),
    .done             (rank_done),
    .table_request    (rank_request),
    .table_write      (rank_write),
    .table_addr       (rank_addr),
    .table_wdata      (rank_wdata),
    .table_grant      (client_grant),
    .table_read_valid (table_read_valid),
    .table_status     (table_data[58:56]),
    .table_score      (table_data[47:0])
  );

  // FEED
  prf_feed_mux u_feed (
    .pix_valid   (pix_valid),
    .pix_index   (pix_index),
    .pix_data    (pix_data),
    .pass_valid  (pass_valid),
    .pass_kind   (pass_kind),
    .pass_addr   (pass_addr),
    .pass_point  (pass_point),
    .pass_word   (pass_word),
    .point_data  (template_data),
    .feed_valid  (feed_valid),
    .feed_kind   (feed_kind),
    .feed_addr   (feed_addr),
    .feed_data   (feed_data)
  );

endmodule
