// Four ROI banks of the partition with their pin registers, capture registers and BIST engine.
module prf_bank_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  input  logic             pixel_valid,
  input  logic [9:0]       pixel_index,
  input  logic [63:0]      pixel_data,

  input  logic             read_valid,
  input  logic [3:0][8:0]  read_address,
  output logic [3:0][31:0] bank_data,

  input  logic             bist_start,
  output logic             bist_done,
  output logic [3:0]       bist_fail
);

  // PIN REGISTERS
  logic [3:0]      bank_enable;
  logic            write_enable;
  logic            read_enable;
  logic [3:0][8:0] bank_address;
  logic [63:0]     write_data;

  // These enables take the reset synchronously, so an access that has started when the reset asserts completes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_enable[bank] <= read_valid || (pixel_valid && pixel_index[5] == bank[1]);
      end
      write_enable <= pixel_valid;
      read_enable <= read_valid;
    end
  end

  logic access_clk;
  logic pixel_clk;

  prf_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (pixel_valid || read_valid),
    .scan_mode (scan_mode),
    .gated_clk (access_clk)
  );

  prf_clock_gate u_pixel_gate (
    .clk       (clk),
    .enable    (pixel_valid),
    .scan_mode (scan_mode),
    .gated_clk (pixel_clk)
  );

  // Beat k holds row k / 32, so its row parity is k[5] and its word address drops that bit.
  always_ff @(posedge access_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_address[bank] <= pixel_valid ? {pixel_index[9:6], pixel_index[4:0]} : read_address[bank];
    end
  end

  always_ff @(posedge pixel_clk) begin
    write_data <= pixel_data;
  end

  // BIST ENGINE
  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic [31:0] bist_din;

  prf_mbist #(
    .NUM (4),
    .AW  (9),
    .DW  (32)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .start     (bist_start),
    .done      (bist_done),
    .fail      (bist_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_dout (bank_data)
  );

  // BANKS
  logic [3:0][31:0] macro_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    prf_sram_512x32 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .men       (bank_enable[bank]),
      .wen       (write_enable),
      .ren       (read_enable),
      .addr      (bank_address[bank]),
      .din       (write_data[32 * (bank % 2) +: 32]),
      .bm        ('1),
      .dout      (macro_data[bank]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  // CAPTURE REGISTERS
  // Keep these flops at the macro pins with nothing on their inputs. The
  // macro output arrives late in the cycle at the slow corner.
  logic read_issued;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_enable;
    end
  end

  prf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_issued || bist_en),
    .scan_mode (scan_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bank_data <= macro_data;
  end

endmodule
