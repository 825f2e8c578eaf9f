// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDSIGNAL

// FLIP-FLOPS
module sg13g2_dfrbpq_1 (input CLK, input D, input RESET_B, output reg Q);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_dfrbpq_2 (input CLK, input D, input RESET_B, output reg Q);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_dfrbp_1 (input CLK, input D, input RESET_B, output reg Q, output Q_N);
  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_dfrbp_2 (input CLK, input D, input RESET_B, output reg Q, output Q_N);
  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_sdfrbpq_1 (input CLK, input D, input RESET_B, input SCD, input SCE, output reg Q);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbpq_2 (input CLK, input D, input RESET_B, input SCD, input SCE, output reg Q);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbp_1 (input CLK, input D, input RESET_B, input SCD, input SCE, output reg Q, output Q_N);
  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbp_2 (input CLK, input D, input RESET_B, input SCD, input SCE, output reg Q, output Q_N);
  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

// With both asynchronous inputs low, Q is high (clear_preset_var1 of the Liberty).
module sg13g2_sdfbbp_1 (input CLK, input D, input RESET_B, input SET_B, input SCD, input SCE, output reg Q,
                        output Q_N);
  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B or negedge SET_B)
    if (!SET_B) Q <= 1'b1;
    else if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

// LATCHES
module sg13g2_dlhq_1 (input D, input GATE, output reg Q);
  always_latch
    if (GATE) Q = D;
endmodule

module sg13g2_dlhr_1 (input D, input GATE, input RESET_B, output reg Q, output Q_N);
  assign Q_N = ~Q;
  always_latch
    if (!RESET_B) Q = 1'b0;
    else if (GATE) Q = D;
endmodule

module sg13g2_dlhrq_1 (input D, input GATE, input RESET_B, output reg Q);
  always_latch
    if (!RESET_B) Q = 1'b0;
    else if (GATE) Q = D;
endmodule

module sg13g2_dllr_1 (input D, input GATE_N, input RESET_B, output reg Q, output Q_N);
  assign Q_N = ~Q;
  always_latch
    if (!RESET_B) Q = 1'b0;
    else if (!GATE_N) Q = D;
endmodule

module sg13g2_dllrq_1 (input D, input GATE_N, input RESET_B, output reg Q);
  always_latch
    if (!RESET_B) Q = 1'b0;
    else if (!GATE_N) Q = D;
endmodule

// CLOCK GATES
// The enable latch is open while CLK is low, so a flop that changes GATE on the rising edge
// cannot reach GCLK until the next cycle.
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg _enable;
  always_latch
    if (!CLK) _enable = GATE;
  assign GCLK = CLK & _enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg _enable;
  always_latch
    if (!CLK) _enable = GATE | SCE;
  assign GCLK = CLK & _enable;
endmodule
