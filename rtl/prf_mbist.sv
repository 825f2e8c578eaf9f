// March C- engine for a group of equal macros tested in parallel.
module prf_mbist #(
  parameter int NUM = 4,
  parameter int AW = 9,
  parameter int DW = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              start,
  output logic              done,
  output logic [NUM-1:0]    fail,
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [AW-1:0]     bist_addr,
  output logic [DW-1:0]     bist_din,
  input  logic [NUM*DW-1:0] bist_dout
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_RUN,
    STATE_DONE
  } state_t;

  localparam logic [AW-1:0] LAST_ADDR = {AW{1'b1}};

  state_t state;
  logic start_q;
  logic [2:0] element;                  // march elements 0 to 5
  logic second_op;
  logic [1:0] phase;                    // one access every third cycle
  logic write_value;

  logic read_op;
  logic expected;
  logic descending;
  logic element_end;
  logic final_slot;
  logic [2:0] next_element;
  logic next_second_op;
  logic [AW-1:0] next_addr;
  logic next_read_op;
  logic next_write_value;

  // CURRENT SLOT
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign read_op = (element != 3'd0) && !second_op;
  assign expected = (element == 3'd2) || (element == 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = descending ? (bist_addr == '0) : (bist_addr == LAST_ADDR);
  assign final_slot = (element == 3'd5) && element_end;

  // NEXT SLOT
  always_comb begin
    next_element = element;
    next_second_op = 1'b0;
    next_addr = bist_addr;
    if (read_op && element != 3'd5) begin
      next_second_op = 1'b1;
    end else if (element_end) begin
      next_element = element + 3'd1;
      next_addr = (next_element == 3'd3 || next_element == 3'd4) ? LAST_ADDR : '0;
    end else if (descending) begin
      next_addr = bist_addr - 1'b1;
    end else begin
      next_addr = bist_addr + 1'b1;
    end
  end

  assign next_read_op = (next_element != 3'd0) && !next_second_op;
  assign next_write_value = (next_element == 3'd1) || (next_element == 3'd3);

  // SEQUENCE
  // Synchronous reset throughout, because most of these flops drive macro
  // pins and an access in progress must complete.
  always_ff @(posedge clk)
    if (!rst_n) begin
      state <= STATE_IDLE;
      start_q <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      phase <= 2'd0;
    end else begin
      start_q <= start;
      case (state)
        STATE_IDLE: begin
          if (start && !start_q) begin
            state <= STATE_PREPARE;
            element <= 3'd0;
            second_op <= 1'b0;
          end
        end
        STATE_PREPARE: begin
          state <= STATE_RUN;
          phase <= 2'd0;
        end
        STATE_RUN: begin
          if (phase == 2'd2) begin
            phase <= 2'd0;
            if (final_slot) begin
              state <= STATE_DONE;
            end else begin
              element <= next_element;
              second_op <= next_second_op;
            end
          end else begin
            phase <= phase + 2'd1;
          end
        end
        default: begin
          if (!start)
            state <= STATE_IDLE;
        end
      endcase
    end

  // MACRO PINS
  // A reset that meets an access keeps BIST_EN high for one more cycle to
  // keep the enable rule. The reset lasts at least two edges.
  always_ff @(posedge clk)
    if (!rst_n) begin
      bist_en <= bist_men;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      write_value <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start && !start_q) begin
            bist_en <= 1'b1;
            bist_addr <= '0;
          end
        end
        STATE_PREPARE: begin
          bist_men <= 1'b1;
          bist_wen <= 1'b1;
          bist_ren <= 1'b0;
          write_value <= 1'b0;
        end
        STATE_RUN: begin
          if (phase == 2'd0)
            bist_men <= 1'b0;
          if (phase == 2'd1 && final_slot)
            bist_en <= 1'b0;
          if (phase == 2'd2 && !final_slot) begin
            bist_men <= 1'b1;
            bist_wen <= !next_read_op;
            bist_ren <= next_read_op;
            bist_addr <= next_addr;
            write_value <= next_write_value;
          end
        end
        default: begin
        end
      endcase
    end

  assign bist_din = {DW{write_value}};

  // COMPARE
  // Read data of the access in phase 0 is seen in phase 2.
  always_ff @(posedge clk)
    if (!rst_n) begin
      fail <= '0;
    end else if (state == STATE_PREPARE) begin
      fail <= '0;
    end else if (state == STATE_RUN && phase == 2'd2 && read_op) begin
      for (int i = 0; i < NUM; i++)
        if (bist_dout[i*DW +: DW] != {DW{expected}})
          fail[i] <= 1'b1;
    end

  assign done = (state == STATE_DONE) && start;

  // CHECKS
  access_spacing: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(bist_men && $past(bist_men)));
  enable_before_access: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(bist_men && !(bist_en && $past(bist_en))));
  enable_after_access: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(!bist_en && $past(bist_en) && $past(bist_men)));

endmodule
