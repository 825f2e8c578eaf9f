// Harness that runs the top testbench on a netlist, probes the macros' BIST ports and opens a power window.
`timescale 1ns/1ps

module netlist_tb;

  prf_tb bench ();

  localparam logic [12:0] REG_CTRL = 13'h004;

  // PROBE ARMING
  // The probes count from the end of the first core reset, since a start of all ones has the BIST
  // enables and strobes high until the reset reaches them.
  bit probes_armed = 1'b0;

  initial begin
    wait (bench.rst_core_n === 1'b0);
    wait (bench.rst_core_n === 1'b1);
    probes_armed = 1'b1;
    $display("NETLIST core reset released %0d ns", longint'($realtime));
  end

  // COMMAND WATCH
  // Sampled on the falling edge of clk_ahb, where the bench's inputs and the slave's registered
  // response are both settled.
  bit      ctrl_write = 1'b0;
  realtime start_ns = -1.0;
  realtime bist_ns = -1.0;

  always @(negedge bench.clk_ahb) begin
    if (ctrl_write && bench.ahb_hready && !bench.ahb_hresp) begin
      if (bench.ahb_hwdata[1] && start_ns < 0.0) begin
        start_ns = $realtime;
        $display("NETLIST command START %0d ns", longint'(start_ns));
      end
      if (bench.ahb_hwdata[2] && bist_ns < 0.0) begin
        bist_ns = $realtime;
        $display("NETLIST command BIST %0d ns", longint'(bist_ns));
      end
    end
    if (bench.ahb_hready)
      ctrl_write = bench.ahb_hsel && bench.ahb_htrans[1] && bench.ahb_hwrite && bench.ahb_haddr == REG_CTRL;
  end

  // PARTITION BIST RESULTS
  logic [3:0]  part_done;
  logic [15:0] part_fail;

  assign part_done = {bench.dut.u_part_se.mbist_done, bench.dut.u_part_sw.mbist_done,
                      bench.dut.u_part_ne.mbist_done, bench.dut.u_part_nw.mbist_done};
  assign part_fail = {bench.dut.u_part_se.mbist_fail, bench.dut.u_part_sw.mbist_fail,
                      bench.dut.u_part_ne.mbist_fail, bench.dut.u_part_nw.mbist_fail};

  logic [3:0]  done_seen = '0;
  logic [15:0] fail_seen = '0;

  always @(negedge bench.clk_core)
    if (bench.rst_core_n && bist_ns >= 0.0 && {part_done, part_fail} != {done_seen, fail_seen}) begin
      done_seen = part_done;
      fail_seen = part_fail;
      $display("NETLIST partitions done %b fail %h at %0d ns", part_done, part_fail, longint'($realtime));
    end

  always @(posedge bench.irq_done)
    $display("NETLIST irq_done rise %0d ns", longint'($realtime));

  // POWER WINDOW
  // +vcd=FILE traces the design from SETTLE core cycles after the first accepted START (or BIST with
  // +window=bist) for CYCLES core cycles, then ends the run.
  string   vcd_file;
  string   window_command = "start";
  int      settle_cycles = 2000;
  int      window_cycles = 4000;
  realtime from_ns;
  realtime to_ns;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      void'($value$plusargs("window=%s", window_command));
      void'($value$plusargs("settle=%d", settle_cycles));
      void'($value$plusargs("cycles=%d", window_cycles));
      if (window_command == "bist")
        wait (bist_ns >= 0.0);
      else
        wait (start_ns >= 0.0);
      repeat (settle_cycles) @(posedge bench.clk_core);
      #1.0;
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      from_ns = $realtime;
      $display("NETLIST window from %0d ps", longint'(from_ns * 1000.0));
      repeat (window_cycles) @(posedge bench.clk_core);
      #1.0;
      to_ns = $realtime;
      $display("NETLIST window to %0d ps, %0d core cycles", longint'(to_ns * 1000.0), window_cycles);
      $finish;
    end
  end

endmodule

// One instance is bound into every macro model. It reports each edge of A_BIST_EN, with the BIST
// writes and reads of the run that the falling edge ends, and the macro's totals.
module bist_probe #(
  parameter int WORDS = 512
) (
  input logic armed,
  input logic clock,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  longint writes = 0;
  longint reads = 0;
  longint writes_at_rise = 0;
  longint reads_at_rise = 0;

  always @(posedge bist_en)
    if (armed) begin
      writes_at_rise = writes;
      reads_at_rise = reads;
      $display("PROBE %m enable rise %0d ns", longint'($realtime));
    end

  always @(negedge bist_en)
    if (armed)
      $display("PROBE %m enable fall %0d ns writes %0d reads %0d", longint'($realtime), writes - writes_at_rise,
               reads - reads_at_rise);

  always @(posedge clock)
    if (armed && bist_en && bist_men) begin
      if (bist_wen)
        writes++;
      else if (bist_ren)
        reads++;
    end

  final
    $display("PROBE %m words %0d writes %0d reads %0d", WORDS, writes, reads);

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist bist_probe #(.WORDS(512)) u_bist_probe (
  .armed (netlist_tb.probes_armed), .clock (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN), .bist_wen (A_BIST_WEN), .bist_ren (A_BIST_REN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist bist_probe #(.WORDS(512)) u_bist_probe (
  .armed (netlist_tb.probes_armed), .clock (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN), .bist_wen (A_BIST_WEN), .bist_ren (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist bist_probe #(.WORDS(256)) u_bist_probe (
  .armed (netlist_tb.probes_armed), .clock (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN), .bist_wen (A_BIST_WEN), .bist_ren (A_BIST_REN)
);
