// Shift through every scan chain of prf_part, or of prf_top with SCAN_TOP defined.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real SHIFT_PERIOD = 50.0;
  localparam int WINDOW = 128;              // pattern bits compared at the longest delay searched
  localparam int TOGGLE_ODDS = 32;          // a pattern bit differs from the one before in one case in 32

  // PORTS
  logic              clk_core = 1'b0;
  logic              clk_ahb = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  prf_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .grad_valid    (1'b0),
    .grad_ready    (),
    .grad_data     (64'd0),
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (13'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .irq_done      (),
    .wmap_in       (256'd0),
    .wmap_out      (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  prf_part dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .feed_valid  (1'b0),
    .feed_addr   (10'd0),
    .feed_data   (64'd0),
    .feed_kind   (2'd0),
    .part_id     (2'd0),
    .mbist_start (1'b0),
    .mbist_done  (),
    .mbist_fail  (),
    .res_valid   (),
    .res_data    (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // CLOCKS
  // Both shift clocks run in phase, since no chain mixes them.
  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
  always #(SHIFT_PERIOD / 2) clk_ahb = ~clk_ahb;

  // PATTERN
  // Every chain gets its own sequence from a hash of chain and cycle, so that a chain that returns
  // another chain's data is told apart. The pattern changes in one cycle in 32 on average, because the
  // toggling of the datapath sets Icarus's run time, which for the top was 9.7 minutes at one change in 8
  // and 5.5 minutes at one in 32.
  function automatic logic [31:0] pattern_hash(int chain, int cycle);
    logic [31:0] value;
    value = cycle * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  int                total_cycles;
  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] observed [];

  // A delay matches when every sample from that delay on equals the input bit that many cycles before.
  // The samples are compared from the last one back, where a wrong delay fails at once.
  function automatic bit delay_matches(int out_chain, int in_chain, int delay);
    logic [CHAINS-1:0] sample;
    logic [CHAINS-1:0] source;
    for (int cycle = total_cycles - 1; cycle >= delay; cycle--) begin
      sample = observed[cycle];
      source = applied[cycle - delay];
      if (sample[out_chain] !== source[in_chain])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // SHIFT AND CHECK
  int lengths [CHAINS];
  int failures = 0;
  int longest;
  int hits;
  int unknown;
  string others;
  logic [CHAINS-1:0] word = '0;

  initial begin
    if (!$value$plusargs("cycles=%d", total_cycles) || total_cycles <= WINDOW) begin
      $display("FAIL scan_shift: +cycles must be given and exceed %0d", WINDOW);
      $finish;
    end
    longest = total_cycles - WINDOW;
    applied = new[total_cycles];
    observed = new[total_cycles];

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        word[chain] = word[chain] ^ (pattern_hash(chain, cycle) % TOGGLE_ODDS == 0);
      applied[cycle] = word;
    end

    // Each output is sampled just before the rising edge that takes the next input bit, so a chain of
    // N flops returns bit t in sample t + N.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk_core);
      observed[cycle] = scan_out;
      scan_in = applied[cycle];
    end
    $display("shifted %0d cycles", total_cycles);

    for (int chain = 0; chain < CHAINS; chain++) begin
      hits = 0;
      lengths[chain] = 0;
      for (int delay = 1; delay <= longest; delay++)
        if (delay_matches(chain, chain, delay)) begin
          hits++;
          if (lengths[chain] == 0)
            lengths[chain] = delay;
        end
      if (hits == 1) begin
        $display("chain %0d: %0d cycles", chain, lengths[chain]);
        continue;
      end
      failures++;
      if (hits > 1) begin
        $display("ERROR: scan_out[%0d] matches scan_in[%0d] at %0d delays", chain, chain, hits);
        continue;
      end
      unknown = 0;
      for (int cycle = longest; cycle < total_cycles; cycle++) begin
        word = observed[cycle];
        if ($isunknown(word[chain]))
          unknown++;
      end
      others = "";
      for (int source = 0; source < CHAINS; source++)
        if (source != chain)
          for (int delay = 1; delay <= longest; delay++)
            if (delay_matches(chain, source, delay)) begin
              others = {others, $sformatf(", and returns scan_in[%0d] after %0d cycles", source, delay)};
              break;
            end
      $display("ERROR: scan_out[%0d] returns scan_in[%0d] after no delay from 1 to %0d cycles, with %0d of its last %0d samples unknown%s",
               chain, chain, longest, unknown, WINDOW, others);
    end

    if (failures == 0)
      $display("PASS scan_shift: %0d chains", CHAINS);
    else
      $display("FAIL scan_shift: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
