// Result buffers for two passes, filled and solved in pass order.
module prf_result_buffer
  import prf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_mode,
  input  logic                              clear,

  // ALLOCATION AT PASS START
  input  logic                              alloc,
  input  logic [3:0]                        alloc_group,
  input  logic [3:0]                        alloc_active,
  output logic                              alloc_free,
  output logic [GROUPS-1:0]                 group_pending,
  output logic                              idle,

  // PARTITION RESULTS
  input  logic [3:0]                        res_valid,
  input  logic [3:0][SUM_BITS-1:0]          res_data,

  // SOLVER SIDE
  output logic                              solve_ready,
  output logic [3:0]                        solve_group,
  output logic [3:0]                        solve_active,
  output logic [RESULT_WORDS*SUM_BITS-1:0]  solve_words,
  input  logic                              solve_next,
  output logic                              solve_rotating,
  input  logic                              solve_release
);

  // BOOKKEEPING
  logic [1:0]      busy;
  logic [1:0]      full;
  logic [1:0][3:0] buffer_group;
  logic [1:0][3:0] buffer_active;
  logic            alloc_pointer;
  logic            fill_pointer;
  logic            solve_pointer;
  logic [3:0]      fill_count;
  logic            fill_last;

  assign fill_last = res_valid[0] && fill_count == 4'(RESULT_WORDS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      full <= '0;
      buffer_group <= '0;
      buffer_active <= '0;
      alloc_pointer <= 1'b0;
      fill_pointer <= 1'b0;
      solve_pointer <= 1'b0;
      fill_count <= '0;
    end else if (clear) begin
      busy <= '0;
      full <= '0;
      alloc_pointer <= 1'b0;
      fill_pointer <= 1'b0;
      solve_pointer <= 1'b0;
      fill_count <= '0;
    end else begin
      if (alloc) begin
        busy[alloc_pointer] <= 1'b1;
        buffer_group[alloc_pointer] <= alloc_group;
        buffer_active[alloc_pointer] <= alloc_active;
        alloc_pointer <= !alloc_pointer;
      end

      if (res_valid[0]) begin
        fill_count <= fill_last ? '0 : fill_count + 4'd1;
      end
      if (fill_last) begin
        full[fill_pointer] <= 1'b1;
        fill_pointer <= !fill_pointer;
      end

      if (solve_release) begin
        busy[solve_pointer] <= 1'b0;
        full[solve_pointer] <= 1'b0;
        solve_pointer <= !solve_pointer;
      end
    end
  end

  // Buffers are allocated and released in the same order, so the next
  // buffer in turn is free whenever either one is.
  assign alloc_free = !busy[alloc_pointer];
  assign idle = busy == 2'b00;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_pending[g] = (busy[0] && buffer_group[0] == 4'(g)) || (busy[1] && buffer_group[1] == 4'(g));
    end
  end

  assign solve_ready = full[solve_pointer];
  assign solve_group = buffer_group[solve_pointer];
  assign solve_active = buffer_active[solve_pointer];

  // ROTATION
  // The solver always reads slot 0 of its buffer. After each slot the
  // buffer turns as one chain of 44 words for 11 cycles, which brings the
  // next slot to slot 0 with a mux only at the four chain heads.
  logic [3:0] rotate_count;

  assign solve_rotating = rotate_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_count <= '0;
    end else if (solve_next) begin
      rotate_count <= 4'(RESULT_WORDS);
    end else if (solve_rotating) begin
      rotate_count <= rotate_count - 4'd1;
    end
  end

  // RESULT WORDS
  // Each partition shifts its 11 words in, so Hxx ends in word 0. Every
  // shift register has its own clock gate in place of 528 enable muxes.
  logic [7:0][SUM_BITS-1:0]                  first_word;   // word 0 of slot p in buffer b at 4b+p
  logic [1:0][RESULT_WORDS*SUM_BITS-1:0]     slot_zero;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic turning;

    assign turning = solve_rotating && solve_pointer == 1'(b);

    for (genvar p = 0; p < 4; p++) begin : g_slot
      logic                                  shift_clk;
      logic [SUM_BITS-1:0]                   head;
      logic [RESULT_WORDS-1:0][SUM_BITS-1:0] words;

      assign head = turning ? first_word[4*b + (p+1)%4] : res_data[p];
      assign first_word[4*b + p] = words[0];

      prf_clock_gate u_shift_gate (
        .clk       (clk),
        .enable    ((res_valid[p] && fill_pointer == 1'(b)) || turning),
        .scan_mode (scan_mode),
        .gated_clk (shift_clk)
      );

      always_ff @(posedge shift_clk) begin
        words <= {head, words[RESULT_WORDS-1:1]};
      end

      if (p == 0) begin : g_solve
        assign slot_zero[b] = words;
      end
    end
  end

  // SOLVE SELECT
  // The pointer selects all 11 words of slot 0, some 500 bits spread over the
  // result buffers, so each word has its own copy of it.
  (* keep *) logic [RESULT_WORDS-1:0] word_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pointer <= '0;
    end else if (clear) begin
      word_pointer <= '0;
    end else if (solve_release) begin
      word_pointer <= ~word_pointer;
    end
  end

  for (genvar w = 0; w < RESULT_WORDS; w++) begin : g_solve_word
    assign solve_words[w*SUM_BITS +: SUM_BITS] = word_pointer[w] ? slot_zero[1][w*SUM_BITS +: SUM_BITS]
                                                                  : slot_zero[0][w*SUM_BITS +: SUM_BITS];
  end

  pointer_copies: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) word_pointer == {RESULT_WORDS{solve_pointer}});

endmodule
