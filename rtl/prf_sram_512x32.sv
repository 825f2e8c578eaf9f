// Wrapper of the 512x32 single-port SRAM and its BIST port.
module prf_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic bist_en_q;
  logic macro_men;
  logic macro_bist_men;

  // ENABLE RULE
  // The reset value of 1 holds A_MEN low for the cycle after a reset drops
  // BIST_EN. The reset is synchronous because an access in progress must
  // complete.
  always_ff @(posedge clk)
    if (!rst_n)
      bist_en_q <= 1'b1;
    else
      bist_en_q <= bist_en;

  assign macro_men = men & ~bist_en & ~bist_en_q & ~scan_mode;
  assign macro_bist_men = bist_men & bist_en & bist_en_q & ~scan_mode;

  // MACRO
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // CHECKS
  functional_access_outside_bist: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(men && (bist_en || bist_en_q)));
  functional_access_before_bist: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(bist_en && !bist_en_q && $past(men)));
  bist_access_inside_bist: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(bist_men && !(bist_en && bist_en_q)));

endmodule
