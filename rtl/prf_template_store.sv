// Template memory with its point and window ports and its BIST engine.
module prf_template_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // POINT READS
  input  logic        point_read,
  input  logic [8:0]  point_addr,

  // WINDOW
  input  logic        window_request,
  input  logic        window_write,
  input  logic [8:0]  window_addr,
  input  logic        window_half,
  input  logic [31:0] window_wdata,
  output logic        window_read_valid,

  output logic [63:0] read_data,           // capture register at the macro pins

  // BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // MACRO PIN REGISTERS
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [31:0] din_q;
  logic        mask_high_q;

  // Reset is taken synchronously here so that an access already presented
  // to the macro completes when the core reset asserts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= point_read || window_request;
      wen_q <= window_request && window_write;
      ren_q <= point_read || (window_request && !window_write);
    end
  end

  always_ff @(posedge clk) begin
    if (point_read) begin
      addr_q <= point_addr;
    end else if (window_request) begin
      addr_q <= window_addr;
    end
  end

  logic write_clk;

  prf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (window_request && window_write),
    .scan_mode (scan_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    din_q <= window_wdata;
    mask_high_q <= window_half;
  end

  // MACRO
  logic [63:0] macro_dout;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;

  prf_sram_512x64 u_macro (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .men       (men_q),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       ({din_q, din_q}),
    .bm        ({{32{mask_high_q}}, {32{!mask_high_q}}}),
    .dout      (macro_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // CAPTURE REGISTER
  // Loaded every cycle with no enable, so nothing sits between the macro
  // output and the flop. The macro holds its output between reads.
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

  // WINDOW READ RETURN
  logic window_read_pin_q;
  logic window_read_out_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read_pin_q <= 1'b0;
      window_read_out_q <= 1'b0;
      window_read_valid <= 1'b0;
    end else begin
      window_read_pin_q <= window_request && !window_write;
      window_read_out_q <= window_read_pin_q;
      window_read_valid <= window_read_out_q;
    end
  end

  // BIST ENGINE
  logic [0:0] bist_fail_bits;

  prf_mbist #(
    .NUM (1),
    .AW  (9),
    .DW  (64)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .start     (bist_start),
    .done      (bist_done),
    .fail      (bist_fail_bits),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_dout (read_data)
  );

  assign bist_fail = bist_fail_bits[0];

endmodule
