// Core register file, core mode and the decision of every request.
module prf_core_regs
  import prf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        creq_valid,
  input  logic        creq_write,
  input  logic [12:2] creq_addr,
  input  logic [31:0] creq_wdata,
  input  logic        creq_size_ok,
  output logic        cresp_valid,
  output logic        cresp_err,
  output logic [31:0] cresp_rdata,
  output logic [1:0]  mode,
  output logic        job_start,
  output logic [9:0]  tpl_len,
  output logic [6:0]  cand_count,
  output logic [15:0] step_thr,
  output logic [15:0] astep_thr,
  output logic [15:0] max_step,
  output logic [15:0] max_astep,
  output logic [7:0]  iter_max,
  output logic [9:0]  min_points,
  output logic [15:0] det_min,
  input  logic        job_done,
  input  logic [15:0] pass_count,
  input  logic [31:0] pass_span,
  input  logic [31:0] job_cycles,
  output logic        win_valid,
  output logic        win_table,
  output logic        win_write,
  output logic [8:0]  win_word,
  output logic        win_half,
  output logic [31:0] win_wdata,
  input  logic        win_done,
  input  logic [31:0] win_rdata,
  output logic        load_arm,
  output logic        drain_start,
  output logic        load_abort,
  input  logic        load_done,
  input  logic        load_last,
  output logic        bist_run,
  input  logic [5:0]  bist_done,
  input  logic [17:0] bist_fail,
  output logic        irq_level
);

  // REGISTER INDEX
  localparam logic [8:0] REG_ID = 9'd0;
  localparam logic [8:0] REG_CTRL = 9'd1;
  localparam logic [8:0] REG_STATUS = 9'd2;
  localparam logic [8:0] REG_IRQ_EN = 9'd3;
  localparam logic [8:0] REG_TPL_LEN = 9'd4;
  localparam logic [8:0] REG_CAND_COUNT = 9'd5;
  localparam logic [8:0] REG_STEP_THR = 9'd6;
  localparam logic [8:0] REG_ASTEP_THR = 9'd7;
  localparam logic [8:0] REG_MAX_STEP = 9'd8;
  localparam logic [8:0] REG_MAX_ASTEP = 9'd9;
  localparam logic [8:0] REG_ITER_MAX = 9'd10;
  localparam logic [8:0] REG_MIN_POINTS = 9'd11;
  localparam logic [8:0] REG_DET_MIN = 9'd12;
  localparam logic [8:0] REG_BIST_MAP = 9'd13;
  localparam logic [8:0] REG_PASS_COUNT = 9'd14;
  localparam logic [8:0] REG_PASS_SPAN = 9'd15;
  localparam logic [8:0] REG_JOB_CYCLES = 9'd16;

  localparam logic [31:0] ID_VALUE = {16'h5052, 8'd1, 4'd0, 4'(NMAC)};

  logic pending;                        // request waiting for its decision
  logic draining;
  logic roi_valid;
  logic link_sync;
  logic done;
  logic refused;
  logic bist_complete;                  // BIST_DONE
  logic irq_en;
  logic [17:0] bist_map;

  logic decide;
  logic load_last_q;
  logic in_window;
  logic [8:0] register_index;
  logic is_ctrl;
  logic is_param;
  logic idle;
  logic [5:0] command;
  logic multiple_commands;
  logic start_allowed;
  logic [5:0] allowed;
  logic refuse;
  logic accept;
  logic idle_accept;
  logic idle_command;
  logic register_write;
  logic param_write;
  logic command_write;
  logic sync_command;
  logic bist_start;
  logic bist_finish;
  logic [31:0] read_data;

  // DECISION
  // A request that meets the last beat of a load waits two cycles and is then
  // decided in IDLE. The second cycle keeps the last bank write one cycle
  // clear of a BIST enable that the decision raises.
  assign decide = pending && !load_last && !load_last_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      load_last_q <= 1'b0;
    else
      load_last_q <= load_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pending <= 1'b0;
    else if (creq_valid)
      pending <= 1'b1;
    else if (decide)
      pending <= 1'b0;

  assign in_window = creq_addr[12] || creq_addr[11];
  assign register_index = creq_addr[10:2];
  assign is_ctrl = !in_window && register_index == REG_CTRL;
  assign is_param = !in_window && register_index >= REG_TPL_LEN && register_index <= REG_DET_MIN;
  assign idle = mode == MODE_IDLE;

  // Command bits: ARM, START, BIST, ABORT, DRAIN, SYNC
  assign command = creq_wdata[5:0];
  assign multiple_commands = (command & (command - 6'd1)) != 6'd0;
  assign start_allowed = idle && roi_valid
    && tpl_len != 10'd0 && tpl_len <= 10'd512
    && cand_count != 7'd0 && cand_count <= 7'd64
    && iter_max != 8'd0;
  assign allowed = {idle, idle, mode == MODE_LOAD, idle, start_allowed, idle && link_sync};

  assign refuse = !creq_size_ok
    || (in_window && !idle)
    || (creq_write && is_param && !idle)
    || (creq_write && is_ctrl && (multiple_commands || (command & ~allowed) != 6'd0));
  assign accept = decide && !refuse;
  assign register_write = accept && creq_write && !in_window;
  assign command_write = register_write && register_index == REG_CTRL;

  // Every command but ABORT, and every window access, is accepted only in
  // IDLE, and the last beat comes only in LOAD. Their acceptance therefore
  // leaves load_last out, which keeps grad_valid off the paths into the job
  // engine and the windows.
  assign idle_accept = pending && !load_last_q && !refuse;
  assign idle_command = idle_accept && creq_write && is_ctrl;

  // Parameter writes are refused outside IDLE, so they leave load_last out
  // too, which keeps grad_valid off the paths into the parameter registers.
  assign param_write = idle_accept && creq_write && is_param;

  assign load_arm = idle_command && command[0];
  assign job_start = idle_command && command[1];
  assign bist_start = idle_command && command[2];
  assign load_abort = command_write && command[3];
  assign drain_start = idle_command && command[4];
  assign sync_command = idle_command && command[5];

  // WINDOWS
  assign win_table = !creq_addr[12];
  assign win_write = creq_write;
  assign win_word = creq_addr[12] ? creq_addr[11:3] : {1'b0, creq_addr[10:3]};
  assign win_half = creq_addr[2];
  assign win_wdata = creq_wdata;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      win_valid <= 1'b0;
    else
      win_valid <= idle_accept && in_window;

  // MODE AND STATUS
  assign bist_run = mode == MODE_BIST;
  assign bist_finish = bist_run && (&bist_done);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode <= MODE_IDLE;
      draining <= 1'b0;
      roi_valid <= 1'b0;
      link_sync <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      bist_complete <= 1'b0;
      bist_map <= '0;
      irq_en <= 1'b0;
    end else begin
      if (load_arm) begin
        mode <= MODE_LOAD;
        roi_valid <= 1'b0;
      end
      if (drain_start) begin
        mode <= MODE_LOAD;
        draining <= 1'b1;
      end
      if (load_abort) begin
        mode <= MODE_IDLE;
        draining <= 1'b0;
        link_sync <= draining;
      end
      if (sync_command)
        link_sync <= 1'b1;
      if (job_start) begin
        mode <= MODE_JOB;
        done <= 1'b0;
      end
      if (bist_start) begin
        mode <= MODE_BIST;
        roi_valid <= 1'b0;
        bist_complete <= 1'b0;
        bist_map <= '0;
      end

      if (load_last) begin
        mode <= MODE_IDLE;
        roi_valid <= 1'b1;
      end
      if (job_done)
        mode <= MODE_IDLE;
      if (bist_finish) begin
        mode <= MODE_IDLE;
        bist_map <= bist_fail;
      end

      // Ends after the W1C, to win in the same cycle
      if (register_write && register_index == REG_STATUS) begin
        if (creq_wdata[8])
          done <= 1'b0;
        if (creq_wdata[9])
          refused <= 1'b0;
        if (creq_wdata[10])
          bist_complete <= 1'b0;
      end
      if (job_done)
        done <= 1'b1;
      if (bist_finish)
        bist_complete <= 1'b1;
      if (decide && refuse)
        refused <= 1'b1;

      if (register_write && register_index == REG_IRQ_EN)
        irq_en <= creq_wdata[0];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      irq_level <= 1'b0;
    else
      irq_level <= done && irq_en;

  // JOB PARAMETERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tpl_len <= 10'd0;
      cand_count <= 7'd0;
      step_thr <= 16'h0020;
      astep_thr <= 16'h0020;
      max_step <= 16'h0400;
      max_astep <= 16'h0400;
      iter_max <= 8'd10;
      min_points <= 10'd16;
      det_min <= 16'd1;
    end else if (param_write) begin
      case (register_index)
        REG_TPL_LEN: tpl_len <= creq_wdata[9:0];
        REG_CAND_COUNT: cand_count <= creq_wdata[6:0];
        REG_STEP_THR: step_thr <= creq_wdata[15:0];
        REG_ASTEP_THR: astep_thr <= creq_wdata[15:0];
        REG_MAX_STEP: max_step <= creq_wdata[15:0];
        REG_MAX_ASTEP: max_astep <= creq_wdata[15:0];
        REG_ITER_MAX: iter_max <= creq_wdata[7:0];
        REG_MIN_POINTS: min_points <= creq_wdata[9:0];
        REG_DET_MIN: det_min <= creq_wdata[15:0];
        default: begin
        end
      endcase
    end

  // READ DATA
  always_comb begin
    read_data = 32'd0;
    if (!in_window) begin
      case (register_index)
        REG_ID: read_data = ID_VALUE;
        REG_STATUS: read_data = {20'd0, |bist_map, bist_complete, refused, done,
                                 2'd0, link_sync, roi_valid, 1'b0, draining, mode};
        REG_IRQ_EN: read_data = {31'd0, irq_en};
        REG_TPL_LEN: read_data = {22'd0, tpl_len};
        REG_CAND_COUNT: read_data = {25'd0, cand_count};
        REG_STEP_THR: read_data = {16'd0, step_thr};
        REG_ASTEP_THR: read_data = {16'd0, astep_thr};
        REG_MAX_STEP: read_data = {16'd0, max_step};
        REG_MAX_ASTEP: read_data = {16'd0, max_astep};
        REG_ITER_MAX: read_data = {24'd0, iter_max};
        REG_MIN_POINTS: read_data = {22'd0, min_points};
        REG_DET_MIN: read_data = {16'd0, det_min};
        REG_BIST_MAP: read_data = {14'd0, bist_map};
        REG_PASS_COUNT: read_data = {16'd0, pass_count};
        REG_PASS_SPAN: read_data = pass_span;
        REG_JOB_CYCLES: read_data = job_cycles;
        default: read_data = 32'd0;
      endcase
    end
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cresp_valid <= 1'b0;
      cresp_err <= 1'b0;
    end else begin
      cresp_valid <= (decide && !(accept && in_window)) || win_done;
      cresp_err <= decide && refuse;
    end

  // The response data follows the read data for as long as a request waits.
  // A request waits until its decision, so the last value taken is the one
  // that the decision reads, and the enable leaves load_last out. A window
  // access is never answered while a request waits.
  always_ff @(posedge clk)
    if (pending)
      cresp_rdata <= read_data;
    else if (win_done)
      cresp_rdata <= win_rdata;

  // CHECKS
  idle_accept_in_idle: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(load_arm || job_start || bist_start || drain_start || sync_command || (idle_accept && in_window)) || accept);
  load_end_in_load: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(load_last && (mode != MODE_LOAD || draining)));
  load_done_after_load: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(load_done && !(idle && roi_valid)));
  job_end_in_job: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(job_done && mode != MODE_JOB));
  param_write_as_decided: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) param_write == (register_write && is_param));
  response_as_decided: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !$past(decide) || cresp_rdata == $past(read_data));
  window_response_as_decided: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !$past(win_done && !decide) || cresp_rdata == $past(win_rdata));
  window_in_idle: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(win_done && !idle));

endmodule
