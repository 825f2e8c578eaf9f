`timescale 1ns/1ps

// The kit's flop models change Q in zero time, so behind a zero-delay clock tree a flop whose clock
// arrives a few events later takes its neighbor's new Q. Each scan flop of the simulated netlist is
// renamed to one of these, which delays Q by 10 ps.

module scan_delay_sdfrbpq_1 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.01 Q = q;
endmodule

module scan_delay_sdfrbpq_2 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.01 Q = q;
endmodule

module scan_delay_sdfrbp_1 (output Q, output Q_N, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  wire q_n;
  sg13g2_sdfrbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.01 Q = q;
  assign #0.01 Q_N = q_n;
endmodule

module scan_delay_sdfrbp_2 (output Q, output Q_N, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  wire q_n;
  sg13g2_sdfrbp_2 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.01 Q = q;
  assign #0.01 Q_N = q_n;
endmodule
