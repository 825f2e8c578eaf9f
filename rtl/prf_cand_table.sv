// Candidate table memory, shared by the pass controller and one client port.
module prf_cand_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // PASS CONTROLLER READS
  input  logic        pass_read,
  input  logic [7:0]  pass_addr,

  // CLIENT PORT
  input  logic        client_request,
  input  logic        client_write,
  input  logic [7:0]  client_addr,
  input  logic [63:0] client_wdata,
  input  logic [1:0]  client_mask,         // [1] upper half, [0] lower half
  output logic        client_grant,
  output logic        client_read_valid,

  output logic [63:0] read_data,           // capture register at the macro pins

  // BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // ARBITRATION
  // The pass controller always wins, so the pose words of a pass reach
  // the feed on their fixed cycles.
  assign client_grant = client_request && !pass_read;

  logic client_read_grant;

  assign client_read_grant = client_grant && !client_write;

  // MACRO PIN REGISTERS
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [63:0] din_q;
  logic [1:0]  mask_q;

  // Reset is taken synchronously here so that an access already presented
  // to the macro completes when the core reset asserts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= pass_read || client_grant;
      wen_q <= client_grant && client_write;
      ren_q <= pass_read || client_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_read) begin
      addr_q <= pass_addr;
    end else if (client_grant) begin
      addr_q <= client_addr;
    end
  end

  logic write_clk;

  prf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (client_grant && client_write),
    .scan_mode (scan_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    din_q <= client_wdata;
    mask_q <= client_mask;
  end

  // MACRO
  logic [63:0] macro_dout;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;

  prf_sram_256x64 u_macro (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .men       (men_q),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       (din_q),
    .bm        ({{32{mask_q[1]}}, {32{mask_q[0]}}}),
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

  // CLIENT READ RETURN
  logic client_read_pin_q;
  logic client_read_out_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      client_read_pin_q <= 1'b0;
      client_read_out_q <= 1'b0;
      client_read_valid <= 1'b0;
    end else begin
      client_read_pin_q <= client_read_grant;
      client_read_out_q <= client_read_pin_q;
      client_read_valid <= client_read_out_q;
    end
  end

  // BIST ENGINE
  logic [0:0] bist_fail_bits;

  prf_mbist #(
    .NUM (1),
    .AW  (8),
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
