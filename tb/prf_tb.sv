// Self-checking top-level testbench of prf_top.
`timescale 1ns/1ps

module prf_tb;

  // REGISTER MAP
  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_CTRL = 13'h004;
  localparam logic [12:0] REG_STATUS = 13'h008;
  localparam logic [12:0] REG_IRQ_EN = 13'h00C;
  localparam logic [12:0] REG_TPL_LEN = 13'h010;
  localparam logic [12:0] REG_CAND_COUNT = 13'h014;
  localparam logic [12:0] REG_ITER_MAX = 13'h028;
  localparam logic [12:0] REG_BIST_MAP = 13'h034;
  localparam logic [12:0] REG_PASS_COUNT = 13'h038;
  localparam logic [12:0] REG_PASS_SPAN = 13'h03C;
  localparam logic [12:0] REG_JOB_CYCLES = 13'h040;
  localparam logic [12:0] TABLE_BASE = 13'h0800;
  localparam logic [12:0] TEMPLATE_BASE = 13'h1000;
  localparam logic [31:0] ID_VALUE = 32'h5052_0103;

  // COMMANDS AND STATUS BITS
  localparam logic [31:0] CMD_ARM = 32'h01;
  localparam logic [31:0] CMD_START = 32'h02;
  localparam logic [31:0] CMD_BIST = 32'h04;
  localparam logic [31:0] CMD_ABORT = 32'h08;
  localparam logic [31:0] CMD_DRAIN = 32'h10;
  localparam logic [31:0] CMD_SYNC = 32'h20;
  localparam logic [31:0] ST_MODE = 32'h003;
  localparam logic [31:0] ST_DRAINING = 32'h004;
  localparam logic [31:0] ST_ROI_VALID = 32'h010;
  localparam logic [31:0] ST_LINK_SYNC = 32'h020;
  localparam logic [31:0] ST_DONE = 32'h100;
  localparam logic [31:0] ST_REFUSED = 32'h200;
  localparam logic [31:0] ST_BIST_DONE = 32'h400;
  localparam logic [31:0] ST_BIST_FAIL = 32'h800;
  localparam logic [31:0] MODE_IDLE = 32'd0;
  localparam logic [31:0] MODE_LOAD = 32'd1;
  localparam logic [31:0] MODE_JOB = 32'd2;
  localparam logic [31:0] MODE_BIST = 32'd3;

  // RESPONSES AND EXPECTATIONS
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int LOST = 2;
  localparam int PENDING = 3;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_ERROR = 2;
  localparam int EXPECT_EITHER = 3;
  localparam int EXPECT_LOST = 4;
  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;

  // SIZES
  localparam int BEATS = 1024;
  localparam int XFER_MAX = 2048;
  localparam real AHB_PERIOD = 13.333;
  localparam real HOLD_NS = 1.0;
  localparam real SCAN_PERIOD = 50.0;             // both clocks in a scan test (specification, Clocks and resets)
  localparam int SCAN_CYCLES = 400;               // clk_core cycles of the scan-mode run
  localparam int AHB_WAIT_LIMIT = 4000;           // clk_ahb cycles of wait states before a transfer is called hung
  localparam logic [63:0] MISSING = 64'h7E57_7E57_7E57_7E57;   // marks a line that no vector file filled

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         grad_valid = 1'b0;
  logic         grad_ready;
  logic [63:0]  grad_data = '0;
  logic         clk_ahb = 1'b0;
  logic         rst_ahb_n = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [12:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = TRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq_done;
  logic [255:0] wmap_in = '0;
  logic [255:0] wmap_out;
  logic         scan_en = 1'b0;
  // scan_mode starts high and falls half a nanosecond into the first reset, so that every reset synchronizer's input falls
  // while the reset is asserted, even where it starts low: a simulation that starts the registers at
  // random values otherwise sees no falling edge there, and the assertions of a partition whose
  // synchronizer kept a random high output fire at the first clock edge. No clock edge comes before the
  // fall, and the static strap is low from then on.
  logic         scan_mode = 1'b1;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  // The bus multiplexer selects this slave's HREADYOUT only for its own data phases.
  logic ahb_selected = 1'b0;
  assign ahb_hready = ahb_selected ? ahb_hreadyout : 1'b1;

  prf_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .grad_valid    (grad_valid),
    .grad_ready    (grad_ready),
    .grad_data     (grad_data),
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq_done      (irq_done),
    .wmap_in       (wmap_in),
    .wmap_out      (wmap_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PARTITION ALONE
  // A fifth partition, driven by the bench at its own ports, for what the top hides: its reset
  // synchronizer, test mode and the BIST compare of its banks. It starts in reset with the top.
  logic         part_rst_n = 1'b1;
  logic         part_scan_mode = 1'b1;
  logic         part_feed_valid = 1'b0;
  logic [1:0]   part_feed_kind = '0;
  logic [9:0]   part_feed_addr = '0;
  logic [63:0]  part_feed_data = '0;
  logic         part_mbist_start = 1'b0;
  logic         part_res_valid;
  logic [47:0]  part_res_data;
  logic         part_mbist_done;
  logic [3:0]   part_mbist_fail;
  logic [3:0]   part_scan_out;

  prf_part u_part (
    .clk_core    (clk_core),
    .rst_core_n  (part_rst_n),
    .part_id     (2'd0),
    .feed_valid  (part_feed_valid),
    .feed_kind   (part_feed_kind),
    .feed_addr   (part_feed_addr),
    .feed_data   (part_feed_data),
    .res_valid   (part_res_valid),
    .res_data    (part_res_data),
    .mbist_start (part_mbist_start),
    .mbist_done  (part_mbist_done),
    .mbist_fail  (part_mbist_fail),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_mode   (part_scan_mode),
    .scan_out    (part_scan_out)
  );

  // BENCH STATE
  string  test_name = "";
  real    period_ns = 8.333;
  real    ahb_period_ns = AHB_PERIOD;
  int     errors = 0;
  bit     monitors_on = 1'b0;
  longint core_cycle = 0;
  real    core_edge_ns = 0.0;
  int     nmac = 3;
  int     point_interval = 3;

  // CASE DATA
  string       case_name = "";
  logic [63:0] roi [BEATS];
  logic [63:0] template_words [512];
  logic [63:0] table_in [256];
  logic [63:0] table_out [256];
  logic [31:0] params [9];

  // GRADIENT SOURCE
  logic [63:0] source_roi [BEATS];
  bit          source_restart = 1'b0;
  int          source_left = 0;         // beats the engine still offers
  int          source_index = 0;        // next beat of its region
  int          source_gap = 0;          // percent of offers delayed by a cycle
  int          link_budget = 0;         // beats the core may still accept
  int          beats_accepted = 0;
  int          beats_mark = 0;
  longint      first_beat_cycle = 0;
  longint      last_beat_cycle = 0;
  bit          ready_seen = 1'b0;

  // WAFER-MAP CHECK
  bit           wmap_toggle = 1'b0;
  int           wmap_edges = 0;
  int           wmap_errors = 0;
  logic [255:0] wmap_seen [8];
  bit   [7:0]   wmap_delay_ok = '1;

  // AHB TRANSFER LIST
  int          xfer_count = 0;
  bit          xfer_select [XFER_MAX];
  logic [1:0]  xfer_trans [XFER_MAX];
  logic [2:0]  xfer_size [XFER_MAX];
  bit          xfer_write [XFER_MAX];
  logic [12:0] xfer_addr [XFER_MAX];
  logic [31:0] xfer_wdata [XFER_MAX];
  logic [31:0] xfer_rdata [XFER_MAX];
  int          xfer_resp [XFER_MAX];
  int          xfer_expect [XFER_MAX];
  logic [31:0] xfer_mask [XFER_MAX];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      LOST: return "lost";
      default: return "pending";
    endcase
  endfunction

  // CLOCKS AND WATCHDOG
  initial begin
    longint limit_cycles;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    // The scan-mode run clocks both domains at the shift period.
    if (test_name == "scan") begin
      period_ns = SCAN_PERIOD;
      ahb_period_ns = SCAN_PERIOD;
    end
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #3.1;
        forever #(ahb_period_ns / 2.0) clk_ahb = ~clk_ahb;
      end
    join_none

    case (test_name)
      "workload": limit_cycles = 400_000;
      "virus": limit_cycles = 600_000;
      "mbist": limit_cycles = 150_000;
      "resets": limit_cycles = 200_000;
      "cases": limit_cycles = 600_000;
      "modes": limit_cycles = 200_000;
      "link": limit_cycles = 150_000;
      "format": limit_cycles = 60_000;
      "partition": limit_cycles = 60_000;
      "reset_orders": limit_cycles = 100_000;
      "scan": limit_cycles = SCAN_CYCLES + 100;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        limit_cycles = 0;
      end
    endcase
    #(limit_cycles * period_ns);
    fail($sformatf("watchdog after %0d core cycles", limit_cycles));
    $finish;
  end

  // GRADIENT SOURCE AND LINK CHECKS
  // Outputs are sampled at the falling edge because the simulator may resume a
  // process waiting on the rising edge after the design's flops have updated.
  always @(negedge clk_core) begin
    ready_seen = grad_ready;
    if (monitors_on && !rst_core_n && grad_ready)
      fail("grad_ready high in core reset");
    if (monitors_on && $isunknown({grad_ready, irq_done}))
      fail("unknown value on grad_ready or irq_done");
  end

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_ns = $realtime;

    if (grad_valid && ready_seen && rst_core_n) begin
      if (link_budget == 0)
        fail($sformatf("beat %0d accepted outside a load or drain", source_index));
      else
        link_budget--;
      if (beats_accepted == beats_mark)
        first_beat_cycle = core_cycle;
      last_beat_cycle = core_cycle;
      beats_accepted++;
      source_index = (source_index + 1) % BEATS;
      source_left--;
    end

    if (source_restart) begin
      grad_valid <= 1'b0;
      source_index = 0;
      source_left = 0;
      for (int i = 0; i < BEATS; i++)
        source_roi[i] = roi[i];
      source_restart = 1'b0;
    end else if (!grad_valid || (ready_seen && rst_core_n)) begin
      if (source_left > 0 && $urandom_range(99) >= source_gap) begin
        grad_valid <= 1'b1;
        grad_data <= source_roi[source_index];
      end else begin
        grad_valid <= 1'b0;
      end
    end
  end

  // WAFER-MAP BUS
  always @(negedge clk_core) begin
    if (wmap_edges >= 4) begin
      if (wmap_out !== wmap_seen[1]) begin
        wmap_errors++;
        if (wmap_errors <= 3)
          fail($sformatf("wmap_out %h differs from wmap_in two cycles earlier %h (reset core %b ahb %b)",
                         wmap_out[63:0], wmap_seen[1][63:0], rst_core_n, rst_ahb_n));
      end
      for (int d = 1; d < 8; d++)
        if (wmap_out !== wmap_seen[d - 1])
          wmap_delay_ok[d] = 1'b0;
    end
    for (int d = 7; d > 0; d--)
      wmap_seen[d] = wmap_seen[d - 1];
    wmap_seen[0] = wmap_in;
    wmap_edges++;
  end

  always @(posedge clk_core) begin
    if (wmap_toggle)
      wmap_in <= ~wmap_in;
    else
      wmap_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // RESET MONITORS
  always @(negedge clk_ahb) begin
    if (monitors_on && !rst_ahb_n && (!ahb_hreadyout || ahb_hresp || irq_done))
      fail($sformatf("in AHB reset hreadyout %b hresp %b irq_done %b", ahb_hreadyout, ahb_hresp, irq_done));
    if (monitors_on && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail("unknown value on hreadyout or hresp");
  end

  always @(negedge rst_ahb_n) begin
    #0.5;
    if (monitors_on && (!ahb_hreadyout || ahb_hresp || irq_done))
      fail("hreadyout, hresp or irq_done not at reset level right after rst_ahb_n fell");
  end

  always @(negedge rst_core_n) begin
    #0.5;
    if (monitors_on && grad_ready)
      fail("grad_ready still high right after rst_core_n fell");
  end

  always @(negedge clk_core) begin
    if (monitors_on && !part_rst_n && !part_scan_mode && (part_res_valid || part_mbist_done || part_mbist_fail != '0))
      fail($sformatf("partition outputs not at reset level in reset: res_valid %b mbist_done %b mbist_fail %b",
                     part_res_valid, part_mbist_done, part_mbist_fail));
  end

  // AHB MASTER
  // A read compares the bits of mask with data; a zero mask compares nothing.
  function automatic void xfer_add(bit write, logic [12:0] address, logic [31:0] data,
                                   int expected = EXPECT_OKAY, logic [31:0] mask = '0, logic [2:0] size = 3'd2,
                                   logic [1:0] trans = TRANS_NONSEQ, bit select = 1'b1);
    xfer_expect[xfer_count] = expected;
    xfer_mask[xfer_count] = mask;
    xfer_select[xfer_count] = select;
    xfer_trans[xfer_count] = trans;
    xfer_size[xfer_count] = size;
    xfer_write[xfer_count] = write;
    xfer_addr[xfer_count] = address;
    xfer_wdata[xfer_count] = data;
    xfer_rdata[xfer_count] = '0;
    xfer_resp[xfer_count] = PENDING;
    xfer_count++;
  endfunction

  // Runs the transfer list back to back: each address phase overlaps the
  // previous data phase, and a transfer pending when rst_ahb_n falls is lost.
  // One process serves every caller, because the simulator copies a task with
  // delays into each place that calls it. The bus changes HOLD_NS after the
  // rising edge, since the simulator lets a process woken by that edge update
  // the design's inputs before the flops sample them.
  int ahb_requests = 0;
  int ahb_served = 0;

  task automatic ahb_run();
    ahb_requests++;
    wait (ahb_served == ahb_requests);
  endtask

  initial forever begin
    wait (ahb_requests != ahb_served);
    ahb_serve();
    for (int i = 0; i < xfer_count; i++)
      check_response(i);
    ahb_served = ahb_requests;
  end

  task automatic ahb_serve();
    int next;
    int address;
    int data;
    int waits;
    bit error_first;
    bit ready;
    bit response;
    logic [31:0] read_data;

    next = 0;
    address = -1;
    data = -1;
    waits = 0;
    error_first = 1'b0;
    ready = 1'b1;
    response = 1'b0;
    read_data = '0;

    @(posedge clk_ahb);
    #(HOLD_NS);
    forever begin
      if (data >= 0 && !ready) begin
        if (response) begin
          if (error_first)
            fail($sformatf("ERROR response longer than two cycles at %h", xfer_addr[data]));
          error_first = 1'b1;
        end else if (error_first) begin
          fail($sformatf("first ERROR cycle not followed by the second at %h", xfer_addr[data]));
          error_first = 1'b0;
        end
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("hreadyout low for %0d cycles at %h", waits, xfer_addr[data]));
          xfer_resp[data] = LOST;
          if (address >= 0)
            xfer_resp[address] = LOST;
          ahb_hsel = 1'b0;
          ahb_htrans = TRANS_IDLE;
          ahb_selected = 1'b0;
          return;
        end
      end else begin
        // DATA PHASE ENDS
        if (data >= 0) begin
          if (!xfer_select[data]) begin
            xfer_resp[data] = OKAY;
          end else if (response) begin
            if (!error_first)
              fail($sformatf("one-cycle ERROR response at %h", xfer_addr[data]));
            xfer_resp[data] = ERROR;
          end else begin
            if (error_first)
              fail($sformatf("ERROR first cycle ended with OKAY at %h", xfer_addr[data]));
            xfer_resp[data] = OKAY;
            xfer_rdata[data] = read_data;
            if (!xfer_write[data] && $isunknown(read_data))
              fail($sformatf("unknown read data at %h", xfer_addr[data]));
          end
          if (xfer_trans[data] == TRANS_IDLE && xfer_select[data] && (waits != 0 || response))
            fail("IDLE transfer not answered OKAY without wait states");
        end
        error_first = 1'b0;
        waits = 0;

        // ADDRESS PHASE ENDS
        data = address;
        if (data >= 0) begin
          ahb_hwdata = xfer_wdata[data];
          ahb_selected = xfer_select[data];
        end else begin
          ahb_selected = 1'b0;
        end
        if (next < xfer_count) begin
          ahb_hsel = xfer_select[next];
          ahb_htrans = xfer_trans[next];
          ahb_haddr = xfer_addr[next];
          ahb_hwrite = xfer_write[next];
          ahb_hsize = xfer_size[next];
          address = next;
          next++;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = TRANS_IDLE;
          address = -1;
        end
        if (data < 0 && address < 0)
          break;
      end

      @(negedge clk_ahb);
      ready = ahb_hready;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      @(posedge clk_ahb);
      #(HOLD_NS);
      if (!rst_ahb_n) begin
        for (int i = 0; i < xfer_count; i++)
          if (xfer_resp[i] == PENDING)
            xfer_resp[i] = LOST;
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
        ahb_selected = 1'b0;
        return;
      end
    end
  endtask

  function automatic void check_response(int index);
    string allowed;
    if (((1 << xfer_resp[index]) & xfer_expect[index]) == 0) begin
      allowed = "";
      for (int r = OKAY; r <= LOST; r++)
        if (((1 << r) & xfer_expect[index]) != 0)
          allowed = {allowed, allowed == "" ? "" : " or ", response_name(r)};
      fail($sformatf("%s %h answered %s, expected %s", xfer_write[index] ? "write" : "read",
                     xfer_addr[index], response_name(xfer_resp[index]), allowed));
    end else if (xfer_resp[index] == OKAY && !xfer_write[index] &&
                 (xfer_rdata[index] & xfer_mask[index]) !== (xfer_wdata[index] & xfer_mask[index])) begin
      fail($sformatf("read %h returned %h, expected %h under mask %h", xfer_addr[index],
                     xfer_rdata[index], xfer_wdata[index], xfer_mask[index]));
    end
  endfunction

  function automatic void phase(string name);
    $display("%0.1f ns %s: %s", $realtime, test_name, name);
  endfunction

  task automatic ahb_write(logic [12:0] address, logic [31:0] data, int expected = EXPECT_OKAY,
                           logic [2:0] size = 3'd2);
    xfer_count = 0;
    xfer_add(1'b1, address, data, expected, '0, size);
    ahb_run();
  endtask

  task automatic ahb_read(logic [12:0] address, output logic [31:0] data, input int expected = EXPECT_OKAY,
                          logic [2:0] size = 3'd2);
    xfer_count = 0;
    xfer_add(1'b0, address, '0, expected, '0, size);
    ahb_run();
    data = xfer_rdata[0];
  endtask

  task automatic expect_reg(logic [12:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    xfer_count = 0;
    xfer_add(1'b0, address, expected, EXPECT_OKAY, mask);
    ahb_run();
  endtask

  // Polls STATUS until the masked value matches, and returns the core cycles waited.
  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, int limit_cycles, output longint waited);
    logic [31:0] value;
    longint started;

    started = core_cycle;
    forever begin
      ahb_read(REG_STATUS, value);
      if ((value & mask) == expected)
        break;
      if (core_cycle - started > limit_cycles) begin
        fail($sformatf("STATUS %h, waited %0d cycles for %h under mask %h", value, limit_cycles, expected, mask));
        break;
      end
      repeat (16) @(posedge clk_ahb);
    end
    waited = core_cycle - started;
  endtask

  // The first access that the core serves after its reset must find every
  // register at its reset value, so a write answered ERROR has changed nothing.
  task automatic core_first_access();
    logic [31:0] probe;
    for (int i = 0; i < 200; i++) begin
      probe = 32'h100 + i;
      xfer_count = 0;
      xfer_add(1'b1, REG_TPL_LEN, probe, EXPECT_EITHER);
      xfer_add(1'b0, REG_TPL_LEN, '0, EXPECT_EITHER);
      ahb_run();
      if (xfer_resp[0] == OKAY) begin
        if (xfer_resp[1] != OKAY || xfer_rdata[1] !== probe)
          fail($sformatf("first write after core reset not served: TPL_LEN reads %h (%s), expected %h",
                         xfer_rdata[1], response_name(xfer_resp[1]), probe));
        expect_reg(REG_STATUS, 32'h0);
        return;
      end
      if (xfer_resp[1] == OKAY) begin
        if (xfer_rdata[1] !== 32'h0)
          fail($sformatf("TPL_LEN reads %h after core reset, expected 0", xfer_rdata[1]));
        expect_reg(REG_STATUS, 32'h0);
        return;
      end
    end
    fail("core side still refuses accesses 200 attempts after its reset");
  endtask

  // CASE HANDLING
  task automatic read_case(string name);
    string path;
    case_name = name;
    path = {"tests/cases/", name, "/"};

    // A missing or short file only warns, so the last line of each is checked.
    roi[BEATS - 1] = MISSING;
    template_words[511] = MISSING;
    table_in[255] = MISSING;
    table_out[255] = MISSING;
    params[8] = MISSING[31:0];
    $readmemh({path, "roi.hex"}, roi);
    $readmemh({path, "template.hex"}, template_words);
    $readmemh({path, "table_in.hex"}, table_in);
    $readmemh({path, "table_out.hex"}, table_out);
    $readmemh({path, "params.hex"}, params);
    if (roi[BEATS - 1] === MISSING || template_words[511] === MISSING || table_in[255] === MISSING ||
        table_out[255] === MISSING || params[8] === MISSING[31:0])
      fail($sformatf("vectors of case %s missing or short", name));
  endtask

  // Restarts the engine on the current case's region and tells the core with SYNC.
  task automatic restart_source();
    source_restart = 1'b1;
    wait (!source_restart);
    ahb_write(REG_CTRL, CMD_SYNC);
  endtask

  // Loads one region. The engine then offers the first beat of the next one,
  // which must wait for the next ARM.
  task automatic load_roi(int gap);
    longint waited;

    source_gap = gap;
    beats_mark = beats_accepted;
    link_budget = BEATS;
    source_left = source_left + BEATS + 1;
    ahb_write(REG_CTRL, CMD_ARM);
    for (int i = 0; i < 40 * BEATS && beats_accepted - beats_mark < BEATS; i++)
      @(posedge clk_core);
    if (beats_accepted - beats_mark != BEATS)
      fail($sformatf("load took %0d of %0d beats", beats_accepted - beats_mark, BEATS));
    wait_status(ST_MODE | ST_ROI_VALID | ST_LINK_SYNC, MODE_IDLE | ST_ROI_VALID | ST_LINK_SYNC, 200, waited);
  endtask

  // Writes the template, the table of the first candidates and the parameters.
  // Words 1 to 3 of active candidates get junk when asked, since START must clear them.
  task automatic write_case(int candidates, bit junk);
    logic [63:0] word;

    xfer_count = 0;
    for (int p = 0; p < int'(params[0]) && p < 512; p++) begin
      xfer_add(1'b1, TEMPLATE_BASE + 13'(p * 8), template_words[p][31:0]);
      xfer_add(1'b1, TEMPLATE_BASE + 13'(p * 8 + 4), template_words[p][63:32]);
    end
    for (int w = 0; w < 4 * candidates; w++) begin
      word = table_in[w];
      if (junk && w % 4 != 0 && w / 4 < int'(params[1]))
        word = {32'hA5C3_0F00 | 32'(w), 32'h5A3C_F0FF ^ 32'(w)};
      xfer_add(1'b1, TABLE_BASE + 13'(w * 8), word[31:0]);
      xfer_add(1'b1, TABLE_BASE + 13'(w * 8 + 4), word[63:32]);
    end
    for (int i = 0; i < 9; i++)
      xfer_add(1'b1, REG_TPL_LEN + 13'(i * 4), params[i]);
    ahb_run();
  endtask

  // Starts a job, waits for DONE and returns the core cycles seen at the ports.
  task automatic run_job(output longint waited);
    ahb_write(REG_CTRL, CMD_START);
    wait_status(ST_MODE | ST_DONE, MODE_IDLE | ST_DONE, 250_000, waited);
  endtask

  // Compares the table with the model, word for word, and the pass registers
  // with the iteration counts that the model reports.
  task automatic check_job(int candidates, longint waited);
    int   expected_passes;
    int   group_max;
    int   count;
    logic [31:0] pass_count;
    logic [31:0] pass_span;
    logic [31:0] job_cycles;
    logic [63:0] seen;

    xfer_count = 0;
    for (int w = 0; w < 4 * candidates; w++) begin
      xfer_add(1'b0, TABLE_BASE + 13'(w * 8), '0);
      xfer_add(1'b0, TABLE_BASE + 13'(w * 8 + 4), '0);
    end
    ahb_run();
    for (int w = 0; w < 4 * candidates; w++) begin
      seen = {xfer_rdata[2 * w + 1], xfer_rdata[2 * w]};
      if (seen !== table_out[w])
        fail($sformatf("case %s candidate %0d word %0d reads %h, expected %h",
                       case_name, w / 4, w % 4, seen, table_out[w]));
    end

    count = int'(params[1]);
    expected_passes = 0;
    for (int g = 0; g < (count + 3) / 4; g++) begin
      group_max = 0;
      for (int c = 4 * g; c < 4 * g + 4 && c < count; c++)
        if (int'(table_out[4 * c + 2][55:48]) > group_max)
          group_max = int'(table_out[4 * c + 2][55:48]);
      expected_passes += group_max;
    end
    ahb_read(REG_PASS_COUNT, pass_count);
    ahb_read(REG_PASS_SPAN, pass_span);
    ahb_read(REG_JOB_CYCLES, job_cycles);
    if (pass_count !== 32'(expected_passes))
      fail($sformatf("case %s PASS_COUNT %0d, expected %0d", case_name, pass_count, expected_passes));
    if (longint'(pass_span) < longint'(pass_count) * (9 + (longint'(params[0]) - 1) * point_interval))
      fail($sformatf("case %s PASS_SPAN %0d too short for %0d passes", case_name, pass_span, pass_count));
    if (pass_span > job_cycles)
      fail($sformatf("case %s PASS_SPAN %0d exceeds JOB_CYCLES %0d", case_name, pass_span, job_cycles));
    if (longint'(job_cycles) > waited + 50 || longint'(job_cycles) + 200 < waited)
      fail($sformatf("case %s JOB_CYCLES %0d, about %0d seen at the ports", case_name, job_cycles, waited));
  endtask

  // Waits up to four clk_ahb cycles for irq_done, which trails its core
  // level by the synchronizer's two or three.
  task automatic expect_irq(bit level, string reason);
    for (int i = 0; i < 4 && irq_done !== level; i++)
      @(negedge clk_ahb);
    if (irq_done !== level)
      fail($sformatf("irq_done %b, expected %b %s", irq_done, level, reason));
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint waited;
    logic [31:0] pass_count;
    logic [31:0] pass_span;
    int latency;

    read_case("workload");
    phase("load");
    restart_source();
    load_roi(0);
    $display("FIGURE load_cycles %0d", last_beat_cycle - first_beat_cycle + 1);

    phase("job");
    write_case(64, 1'b0);
    ahb_write(REG_IRQ_EN, 32'h1);
    expect_irq(1'b0, "before the job");
    run_job(waited);
    expect_irq(1'b1, "after DONE with IRQ_EN set");
    check_job(64, waited);

    ahb_read(REG_PASS_COUNT, pass_count);
    ahb_read(REG_PASS_SPAN, pass_span);
    if (pass_count == 0)
      fail("no passes counted");
    else
      $display("FIGURE pass_cycles %0d", (pass_span + pass_count / 2) / pass_count);

    latency = 0;
    for (int d = 7; d > 0; d--)
      if (wmap_delay_ok[d])
        latency = d;
    $display("FIGURE wmap_latency_cycles %0d", latency);
  endtask

  // POWER VIRUS
  task automatic test_virus();
    longint started;
    longint steady;
    longint waited;
    int pass_cycles;
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] span;

    read_case("virus");
    wmap_toggle = 1'b1;
    restart_source();
    load_roi(0);

    xfer_count = 0;
    for (int p = 0; p < int'(params[0]) && p < 512; p++) begin
      xfer_add(1'b1, TEMPLATE_BASE + 13'(p * 8), template_words[p][31:0]);
      xfer_add(1'b1, TEMPLATE_BASE + 13'(p * 8 + 4), template_words[p][63:32]);
    end
    for (int c = 0; c < int'(params[1]); c++) begin
      xfer_add(1'b1, TABLE_BASE + 13'(c * 32), table_in[4 * c][31:0]);
      xfer_add(1'b1, TABLE_BASE + 13'(c * 32 + 4), table_in[4 * c][63:32]);
    end
    for (int i = 0; i < 9; i++)
      xfer_add(1'b1, REG_TPL_LEN + 13'(i * 4), params[i]);
    ahb_run();

    ahb_write(REG_CTRL, CMD_START);
    started = core_cycle;
    pass_cycles = 10 + int'(params[0]) * point_interval;

    // STEADY WINDOW
    // The window opens 900 cycles after START, since the sixteen candidates take about 720 cycles
    // to prepare and the gate-level power window opens at 1,000. The first end marker, found by
    // polling PASS_COUNT, shows that the first pass had begun by then.
    while (core_cycle - started < 900)
      @(posedge clk_core);
    steady = core_cycle;
    $display("FIGURE virus_from_ns %0d", longint'($realtime));

    count = '0;
    while (count == '0 && core_cycle - steady < 2 * pass_cycles)
      ahb_read(REG_PASS_COUNT, count);
    if (count == '0 || core_cycle - pass_cycles > steady)
      fail($sformatf("first pass of the virus ended %0d core cycles after START, expected by %0d",
                     core_cycle - started, 900 + pass_cycles));

    while (core_cycle - steady < 40_000) begin
      repeat (400) @(posedge clk_ahb);
      ahb_read(REG_STATUS, status);
      if (status != (MODE_JOB | ST_ROI_VALID | ST_LINK_SYNC)) begin
        fail($sformatf("STATUS %h during the virus, expected the job still running", status));
        break;
      end
    end
    $display("FIGURE virus_to_ns %0d", longint'($realtime));

    // The job then runs to its end, and every candidate must have taken all of
    // its passes, which checks the running flag of each candidate.
    wait_status(ST_MODE | ST_DONE, MODE_IDLE | ST_DONE, 400_000, waited);
    check_job(int'(params[1]), core_cycle - started);

    // Passes back to back from the first to the last
    ahb_read(REG_PASS_COUNT, count);
    ahb_read(REG_PASS_SPAN, span);
    if (longint'(span) != longint'(count) * pass_cycles)
      fail($sformatf("PASS_SPAN %0d over %0d passes, expected %0d cycles a pass", span, count, pass_cycles));
  endtask

  // MEMORY BIST
  task automatic test_mbist();
    logic [31:0] value;
    longint started;
    longint waited;
    longint duration;

    read_case("r1_8cand_16pt");
    restart_source();
    load_roi(0);
    write_case(int'(params[1]) + 1, 1'b1);

    ahb_write(REG_CTRL, CMD_BIST);
    started = core_cycle;
    expect_reg(REG_STATUS, MODE_BIST, ST_MODE | ST_ROI_VALID | ST_BIST_DONE | ST_BIST_FAIL);

    // REFUSALS DURING BIST
    phase("refusals during BIST");
    ahb_read(TABLE_BASE, value, EXPECT_ERROR);
    ahb_write(TEMPLATE_BASE, 32'h1234_5678, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_START, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_ARM, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_BIST, EXPECT_ERROR);
    ahb_write(REG_TPL_LEN, 32'h5, EXPECT_ERROR);
    expect_reg(REG_TPL_LEN, params[0]);
    expect_reg(REG_STATUS, MODE_BIST | ST_REFUSED, ST_MODE | ST_REFUSED);

    // AHB RESET DURING BIST
    phase("AHB reset during BIST");
    @(posedge clk_ahb);
    #5.0;
    rst_ahb_n = 1'b0;
    repeat (10) @(posedge clk_ahb);
    #4.0;
    rst_ahb_n = 1'b1;
    expect_reg(REG_STATUS, MODE_BIST | ST_REFUSED, ST_MODE | ST_REFUSED | ST_BIST_DONE);

    // An engine may access a 512-word macro at most every third cycle, so
    // March C- (ten operations a word) cannot end before 15,358 cycles.
    wait_status(ST_BIST_DONE | ST_MODE, ST_BIST_DONE | MODE_IDLE, 40_000, waited);
    duration = core_cycle - started;
    if (duration < 15_300 || duration > 16_500)
      fail($sformatf("BIST took about %0d core cycles, expected about 15,400", duration));
    expect_reg(REG_STATUS, ST_BIST_DONE | ST_LINK_SYNC | ST_REFUSED,
               ST_MODE | ST_ROI_VALID | ST_LINK_SYNC | ST_BIST_DONE | ST_BIST_FAIL | ST_REFUSED);
    expect_reg(REG_BIST_MAP, 32'h0);

    // W1C OF BIST_DONE AND REFUSED
    ahb_write(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, ST_BIST_DONE | ST_REFUSED, ST_BIST_DONE | ST_REFUSED);
    ahb_write(REG_STATUS, ST_BIST_DONE | ST_REFUSED);
    expect_reg(REG_STATUS, 32'h0, ST_BIST_DONE | ST_REFUSED);

    // START WITHOUT A REGION
    ahb_write(REG_CTRL, CMD_START, EXPECT_ERROR);
    expect_reg(REG_STATUS, MODE_IDLE | ST_REFUSED, ST_MODE | ST_REFUSED | ST_DONE);
    ahb_write(REG_STATUS, ST_REFUSED);

    // LOAD AND JOB AFTER BIST
    phase("job after BIST");
    load_roi(0);
    write_case(int'(params[1]) + 1, 1'b1);
    run_job(waited);
    check_job(int'(params[1]) + 1, waited);

    // SECOND BIST OVER THE LOADED BANKS
    // The engines now start where the first BIST left them, and the banks hold
    // the region, so a first element that skips words shows as failing banks.
    phase("second BIST");
    ahb_write(REG_CTRL, CMD_BIST);
    started = core_cycle;
    wait_status(ST_BIST_DONE | ST_MODE, ST_BIST_DONE | MODE_IDLE, 40_000, waited);
    duration = core_cycle - started;
    if (duration < 15_300 || duration > 16_500)
      fail($sformatf("second BIST took about %0d core cycles, expected about 15,400", duration));
    expect_reg(REG_STATUS, ST_BIST_DONE | ST_LINK_SYNC | ST_DONE, 32'hFFFF_FFFF);
    expect_reg(REG_BIST_MAP, 32'h0);

    // CORE RESET MID-BIST
    // The reset abandons the BIST, and a BIST after it must still pass.
    phase("core reset mid-BIST");
    ahb_write(REG_CTRL, CMD_BIST);
    repeat (5000) @(posedge clk_core);
    #(0.3 * period_ns);
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    #(0.3 * period_ns);
    rst_core_n = 1'b1;
    core_first_access();
    expect_reg(REG_BIST_MAP, 32'h0);
    ahb_write(REG_CTRL, CMD_BIST);
    started = core_cycle;
    wait_status(ST_BIST_DONE | ST_MODE, ST_BIST_DONE | MODE_IDLE, 40_000, waited);
    duration = core_cycle - started;
    if (duration < 15_300 || duration > 16_500)
      fail($sformatf("BIST after a core reset took about %0d core cycles, expected about 15,400", duration));
    expect_reg(REG_STATUS, ST_BIST_DONE, 32'hFFFF_FFFF);
    expect_reg(REG_BIST_MAP, 32'h0);
  endtask

  // RESETS
  task automatic test_resets();
    longint waited;
    longint started;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    logic [12:0] location;
    real pulse;
    int expected;

    read_case("r1_8cand_16pt");

    // CORE RESET MID-LOAD
    phase("core reset mid-load");
    restart_source();
    source_gap = 0;
    beats_mark = beats_accepted;
    link_budget = BEATS;
    source_left = BEATS + 1;
    ahb_write(REG_CTRL, CMD_ARM);
    wait (beats_accepted - beats_mark >= 400);
    #(0.3 * period_ns);
    rst_core_n = 1'b0;
    link_budget = 0;
    repeat (4) @(posedge clk_core);
    ahb_read(REG_ID, value, EXPECT_ERROR);
    #(0.3 * period_ns);
    rst_core_n = 1'b1;
    core_first_access();
    expect_reg(REG_ITER_MAX, 32'd10);

    // CORE RESET MID-PASS
    // This case has one group and 512 points, so its first pass ends about
    // 1,546 cycles after START and its first solve follows with nothing beside it.
    phase("core reset mid-pass");
    read_case("r3_oscillate");
    restart_source();
    load_roi(0);
    write_case(int'(params[1]) + 1, 1'b1);
    ahb_write(REG_CTRL, CMD_START);
    repeat (800) @(posedge clk_core);
    expect_reg(REG_STATUS, MODE_JOB, ST_MODE);
    @(posedge clk_core);
    #(0.2 * period_ns);
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    #(0.2 * period_ns);
    rst_core_n = 1'b1;
    core_first_access();

    // CORE RESET MID-SOLVE
    phase("core reset mid-solve");
    restart_source();
    load_roi(0);
    xfer_count = 0;
    for (int i = 0; i < 9; i++)
      xfer_add(1'b1, REG_TPL_LEN + 13'(i * 4), params[i]);
    ahb_run();
    ahb_write(REG_CTRL, CMD_START);
    repeat (1546 + 350) @(posedge clk_core);
    expect_reg(REG_STATUS, MODE_JOB, ST_MODE);
    @(posedge clk_core);
    #(0.2 * period_ns);
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    #(0.2 * period_ns);
    rst_core_n = 1'b1;
    core_first_access();

    // CORE RESET IN EACH HANDSHAKE STATE
    read_case("r1_8cand_16pt");
    phase("core reset sweep");
    location = TABLE_BASE + 13'h7F0;
    ahb_write(location, 32'h0BAD_0000);
    previous = 32'h0BAD_0000;
    for (int k = 0; k < 32; k++) begin
      written = 32'h0BAD_0000 + 32'(k + 1);
      pulse = (k % 3 == 0) ? 0.4 * period_ns : (k % 3 == 1) ? 1.5 * period_ns : 4.0 * period_ns;
      // A reset that comes before the address phase ends leaves the core nothing to answer with.
      expected = (k < 2) ? EXPECT_ERROR : EXPECT_EITHER;
      fork
        case (k % 4)
          0: ahb_write(REG_TPL_LEN, 32'h2AA, expected);
          1: ahb_read(REG_ID, value, expected);
          2: ahb_write(location, written, expected);
          default: ahb_read(location, value, expected);
        endcase
        begin
          @(posedge clk_ahb);
          #(k * period_ns + 0.25 * period_ns);
          rst_core_n = 1'b0;
          #(pulse);
          rst_core_n = 1'b1;
        end
      join
      if (k % 4 == 1 && xfer_resp[0] == OKAY && value !== ID_VALUE)
        fail($sformatf("ID read pending at a core reset returned %h", value));
      if (k % 4 == 3 && xfer_resp[0] == OKAY && value !== previous)
        fail($sformatf("table read pending at a core reset returned %h, expected %h", value, previous));
      core_first_access();
      ahb_read(location, value);
      if (value !== previous && !(k % 4 == 2 && value === written))
        fail($sformatf("table word reads %h after a core reset at step %0d, expected %h or %h",
                       value, k, previous, written));
      previous = value;
    end

    // AHB RESET IN EACH HANDSHAKE STATE, FIRST ACCESS AFTER IT
    phase("AHB reset sweep");
    ahb_write(REG_TPL_LEN, 32'h011);
    for (int k = 0; k < 16; k++) begin
      location = (k % 2 == 0) ? REG_TPL_LEN : TABLE_BASE + 13'h7F0;
      ahb_read(location, previous);
      written = (k % 2 == 0) ? 32'h020 + 32'(k) : 32'h0CAB_0000 + 32'(k);
      fork
        ahb_write(location, written, EXPECT_OKAY | EXPECT_LOST);
        begin
          @(posedge clk_ahb);
          #(k * AHB_PERIOD + 5.0);
          rst_ahb_n = 1'b0;
          ahb_hsel = 1'b0;
          ahb_htrans = TRANS_IDLE;
        end
      join
      repeat (1 + k % 3) @(posedge clk_ahb);
      if (k % 3 == 2) begin
        fork
          begin
            @(posedge clk_ahb);
            #4.0;
            rst_ahb_n = 1'b1;
          end
          ahb_write(location, written + 32'h100);
        join
        ahb_read(location, value);
        if (value !== written + 32'h100)
          fail($sformatf("write in the first cycle after rst_ahb_n rose not served: %h reads %h", location, value));
      end else begin
        fork
          begin
            @(posedge clk_ahb);
            #4.0;
            rst_ahb_n = 1'b1;
          end
          ahb_read(location, value);
        join
        if (xfer_resp[0] == OKAY && value !== previous && value !== written)
          fail($sformatf("%h reads %h after an AHB reset, expected %h or %h", location, value, previous, written));
      end
    end

    // AHB RESET MID-JOB
    phase("AHB reset mid-job");
    restart_source();
    load_roi(0);
    write_case(int'(params[1]) + 1, 1'b1);
    ahb_write(REG_IRQ_EN, 32'h1);
    ahb_write(REG_CTRL, CMD_START);
    started = core_cycle;
    repeat (300) @(posedge clk_core);
    #5.0;
    rst_ahb_n = 1'b0;
    repeat (10) @(posedge clk_ahb);
    fork
      begin
        @(posedge clk_ahb);
        #4.0;
        rst_ahb_n = 1'b1;
      end
      ahb_read(REG_STATUS, value);
    join
    if ((value & (ST_MODE | ST_DONE)) != MODE_JOB)
      fail($sformatf("STATUS %h right after the AHB reset, expected the job still running", value));
    wait_status(ST_MODE | ST_DONE, MODE_IDLE | ST_DONE, 250_000, waited);
    expect_irq(1'b1, "after DONE with IRQ_EN set before the AHB reset");
    check_job(int'(params[1]) + 1, core_cycle - started);

    // AHB RESET WITH DONE
    // irq_done stays low up to the third clk_ahb edge after the release and follows DONE from the fourth.
    phase("AHB reset with DONE");
    @(posedge clk_ahb);
    #5.0;
    rst_ahb_n = 1'b0;
    repeat (4) @(posedge clk_ahb);
    #4.0;
    rst_ahb_n = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk_ahb);
      @(negedge clk_ahb);
      if (irq_done !== (edge_count == 4))
        fail($sformatf("irq_done %b after clk_ahb edge %0d of the release", irq_done, edge_count));
    end

    // CORE RESET DROPS THE INTERRUPT
    phase("core reset with DONE");
    @(posedge clk_core);
    #(0.3 * period_ns);
    rst_core_n = 1'b0;
    expect_irq(1'b0, "in core reset");
    repeat (2) @(posedge clk_core);
    rst_core_n = 1'b1;
    core_first_access();
    expect_reg(REG_IRQ_EN, 32'h0);
    expect_irq(1'b0, "after core reset");

    // FIRST ACCESS AT THE BRIDGE BOUND
    // An address phase that ends at the eighth clk_ahb edge after the release must be served.
    phase("first access eight clk_ahb cycles after a core reset");
    for (int k = 0; k < 4; k++) begin
      @(posedge clk_core);
      #(0.3 * period_ns);
      rst_core_n = 1'b0;
      repeat (1 + 2 * k) @(posedge clk_core);
      @(posedge clk_ahb);
      #(0.5 + 3.1 * k);
      rst_core_n = 1'b1;
      repeat (6) @(posedge clk_ahb);
      expect_reg(REG_STATUS, 32'h0);
    end
  endtask

  // RESET ORDERS
  // One trial asserts both resets together, as at power-on. Counting clk_ahb rising edges from A0, the
  // fourth edge after that, rst_core_n rises core_offset ns after edge c and rst_ahb_n 0.5 ns after edge
  // a, and a STATUS read's address phase ends at edge x (x > a, x >= 2). The interface (First access
  // after a reset) gives the outcome: ERROR while rst_core_n is low; OKAY, finding STATUS zero, if the
  // core end reports seen_down at its fifth clk_core edge after rst_core_n rises before the AHB end's
  // synchronizers settle at its third clk_ahb edge after rst_ahb_n rises; OKAY from the eighth clk_ahb
  // edge after rst_core_n rises; either before that. The next trial starts from the bridge as this one
  // leaves it.
  task automatic reset_order(int c, real core_offset, int a, int x, string order);
    realtime core_fifth;
    realtime ahb_third;
    int expected;

    @(posedge clk_ahb);
    #0.5;
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    repeat (4) @(posedge clk_ahb);
    fork
      begin
        repeat (c) @(posedge clk_ahb);
        #(core_offset);
        rst_core_n = 1'b1;
        repeat (5) @(posedge clk_core);
        core_fifth = $realtime;
      end
      begin
        repeat (a) @(posedge clk_ahb);
        #0.5;
        rst_ahb_n = 1'b1;
        repeat (3) @(posedge clk_ahb);
        ahb_third = $realtime;
      end
      begin
        repeat (x - 2) @(posedge clk_ahb);
        #2.0;
        xfer_count = 0;
        xfer_add(1'b0, REG_STATUS, 32'h0, EXPECT_EITHER, '1);
        ahb_run();
      end
    join
    if (x <= c)
      expected = EXPECT_ERROR;
    else if (core_fifth < ahb_third || x >= c + 8)
      expected = EXPECT_OKAY;
    else
      expected = EXPECT_EITHER;
    if (((1 << xfer_resp[0]) & expected) == 0)
      fail($sformatf("%s: rst_core_n at edge %0d + %0.1f ns, rst_ahb_n at edge %0d + 0.5 ns, read ending at edge %0d answered %s",
                     order, c, core_offset, a, x, response_name(xfer_resp[0])));
  endtask

  task automatic test_reset_orders();
    real offsets [4] = '{0.7, 4.1, 8.3, 12.9};
    real offset;
    int a;

    // rst_core_n first, rst_ahb_n just after the d-th clk_ahb edge that follows: reads at the first
    // edge after rst_ahb_n rises, at the fifth and eighth, and at the eighth after rst_core_n rises
    phase("rst_core_n first");
    for (int d = 0; d <= 22; d++) begin
      offset = offsets[d % 4];
      a = 1 + d;
      reset_order(0, offset, a, a + 1, "rst_core_n first");
      reset_order(0, offset, a, a + 5, "rst_core_n first");
      reset_order(0, offset, a, a + 8, "rst_core_n first");
      if (a < 8)
        reset_order(0, offset, a, 8, "rst_core_n first");
    end

    // Both together, and rst_ahb_n one clk_ahb edge before rst_core_n: reads at the first edge after
    // rst_ahb_n rises and at the eighth after rst_core_n rises
    phase("both together");
    reset_order(1, 0.5, 1, 2, "both together");
    reset_order(1, 0.5, 1, 9, "both together");
    phase("rst_ahb_n one edge first");
    for (int k = 0; k < 4; k++) begin
      reset_order(2, offsets[k], 1, 2, "rst_ahb_n one edge first");
      reset_order(2, offsets[k], 1, 10, "rst_ahb_n one edge first");
    end

    // A lone core reset, then an AHB reset that begins 0, 1 or 2 clk_ahb edges after it ends: reads
    // at the first and eighth edges after rst_ahb_n rises, which are served
    phase("AHB reset after a core reset");
    for (int b = 0; b <= 2; b++)
      for (int late = 0; late < 2; late++) begin
        @(posedge clk_ahb);
        #0.5;
        rst_core_n = 1'b0;
        repeat (3) @(posedge clk_ahb);
        #(offsets[b + late]);
        rst_core_n = 1'b1;
        repeat (b) @(posedge clk_ahb);
        #0.2;
        rst_ahb_n = 1'b0;
        repeat (2) @(posedge clk_ahb);
        // rst_ahb_n rises just after the next edge, edge 0, and the read ends at edge 1 or 8.
        fork
          begin
            @(posedge clk_ahb);
            #0.5;
            rst_ahb_n = 1'b1;
          end
          begin
            if (late == 1) begin
              repeat (7) @(posedge clk_ahb);
              #2.0;
            end
            xfer_count = 0;
            xfer_add(1'b0, REG_STATUS, 32'h0, EXPECT_EITHER, '1);
            ahb_run();
          end
        join
        if (xfer_resp[0] != OKAY)
          fail($sformatf("AHB reset %0d edges after a core reset, read ending at edge %0d: %s", b, late ? 8 : 1,
                         response_name(xfer_resp[0])));
      end
  endtask

  // SCAN CAPTURE
  // scan_mode is high from power-up and both reset pins stay high, as in a scan test (specification,
  // Test mode). scan_en stays low, so every cycle is a capture from the registers' power-up state, and
  // both clocks run at the shift period with no AHB or gradient traffic. No RTL assertion may fail.
  task automatic test_scan();
    phase("scan capture");
    repeat (SCAN_CYCLES) @(posedge clk_core);
  endtask

  // DIRECTED CASES
  // The last job spreads the four poses of r2_collinear over all 64
  // candidates. A candidate's iterations depend on its own pose alone, so
  // candidate c ends as candidate c mod 4 did, and the ranks follow from the
  // ranking rule.
  task automatic test_cases();
    string names [16] = '{"r1_8cand_16pt", "r1_5cand", "r1_7cand", "r1_stagger",
                          "r2_len1", "r2_len2", "r2_collinear", "r2_outside",
                          "r2_flat", "r2_edge", "r3_oscillate", "saturation",
                          "ja_saturation", "quotient_saturation", "negative_pose", "r2_collinear"};
    longint waited;
    bit same;
    bit good;
    bit other_good;
    int candidates;
    int rank;

    for (int n = 0; n < 16; n++) begin
      read_case(names[n]);
      phase(n < 15 ? names[n] : "r2_collinear on 64 candidates");
      same = (n != 0);
      for (int i = 0; i < BEATS && same; i++)
        if (roi[i] !== source_roi[i])
          same = 1'b0;
      if (!same) begin
        restart_source();
        load_roi(20);
      end

      if (n == 15) begin
        for (int w = 16; w < 256; w++) begin
          table_in[w] = table_in[w % 16];
          table_out[w] = table_out[w % 16];
        end
        params[1] = 32'd64;
        for (int c = 0; c < 64; c++) begin
          good = table_out[4 * c + 2][58:56] inside {3'd1, 3'd2};
          rank = 0;
          for (int other = 0; other < 64; other++) begin
            other_good = table_out[4 * other + 2][58:56] inside {3'd1, 3'd2};
            if (other_good && !good)
              rank++;
            else if (other_good == good && other < c &&
                     (!good || $signed(table_out[4 * other + 1][47:0]) >= $signed(table_out[4 * c + 1][47:0])))
              rank++;
            else if (good && other_good && $signed(table_out[4 * other + 1][47:0]) > $signed(table_out[4 * c + 1][47:0]))
              rank++;
          end
          table_out[4 * c + 3] = 64'(rank);
        end
      end

      candidates = int'(params[1]) < 64 ? int'(params[1]) + 1 : 64;
      write_case(candidates, 1'b1);
      run_job(waited);
      check_job(candidates, waited);
    end
  endtask

  // MODES AND REFUSALS
  task automatic test_modes();
    logic [31:0] value;
    longint waited;
    longint started;
    int candidates;
    logic [31:0] reset_values [17] = '{ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h20, 32'h20, 32'h400,
                                       32'h400, 32'd10, 32'd16, 32'd1, 32'h0, 32'h0, 32'h0, 32'h0};
    logic [31:0] field_masks [9] = '{32'h3FF, 32'h7F, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFF, 32'h3FF, 32'hFFFF};
    logic [12:0] reserved [8] = '{13'h044, 13'h048, 13'h050, 13'h04C, 13'h090, 13'h110, 13'h410, 13'h7FC};

    read_case("r1_8cand_16pt");
    candidates = int'(params[1]) + 1;

    // RESET VALUES
    for (int i = 0; i < 17; i++)
      expect_reg(13'(i * 4), reset_values[i]);

    // RESERVED ADDRESSES
    // Most of these would hit a register if the decoder ignored one address bit.
    phase("reserved addresses");
    for (int i = 0; i < 8; i++) begin
      ahb_write(reserved[i], 32'hFFFF_FFFF);
      expect_reg(reserved[i], 32'h0);
    end
    for (int i = 2; i < 17; i++)
      expect_reg(13'(i * 4), reset_values[i]);
    expect_irq(1'b0, "after writes to reserved addresses");

    // PARAMETERS IN IDLE
    for (int i = 0; i < 9; i++) begin
      ahb_write(REG_TPL_LEN + 13'(i * 4), 32'hFFFF_FFFF);
      expect_reg(REG_TPL_LEN + 13'(i * 4), field_masks[i]);
      ahb_write(REG_TPL_LEN + 13'(i * 4), params[i]);
      expect_reg(REG_TPL_LEN + 13'(i * 4), params[i]);
    end

    // READ-ONLY REGISTERS
    ahb_write(REG_ID, 32'h0);
    for (int i = 0; i < 4; i++)
      ahb_write(REG_BIST_MAP + 13'(i * 4), 32'hFFFF_FFFF);
    for (int i = 0; i < 17; i++)
      if (i < 4 || i > 12)
        expect_reg(13'(i * 4), reset_values[i]);
    ahb_write(REG_IRQ_EN, 32'h1);
    expect_reg(REG_IRQ_EN, 32'h1, 32'h1);
    expect_irq(1'b0, "with IRQ_EN set but no DONE");
    ahb_write(REG_IRQ_EN, 32'h0);

    // START WITH NO REGION
    ahb_write(REG_CTRL, CMD_START, EXPECT_ERROR);
    expect_reg(REG_STATUS, MODE_IDLE | ST_REFUSED, ST_MODE | ST_REFUSED);

    // REFUSED IS STICKY AND W1C
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_STATUS, ST_REFUSED, ST_REFUSED);
    ahb_write(REG_STATUS, 32'h0);
    ahb_write(REG_STATUS, ~ST_REFUSED);
    expect_reg(REG_STATUS, ST_REFUSED, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, ST_REFUSED);
    expect_reg(REG_STATUS, 32'h0);

    // MALFORMED REQUESTS
    ahb_write(REG_CTRL, CMD_SYNC | CMD_DRAIN, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_ARM | CMD_START, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_ABORT, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_ARM, EXPECT_ERROR);
    ahb_write(REG_TPL_LEN, 32'h3, EXPECT_ERROR, 3'd1);
    ahb_write(REG_TPL_LEN, 32'h3, EXPECT_ERROR, 3'd0);
    ahb_read(REG_ID, value, EXPECT_ERROR, 3'd1);
    ahb_read(TABLE_BASE, value, EXPECT_ERROR, 3'd0);
    ahb_write(REG_TPL_LEN + 13'h2, 32'h3, EXPECT_ERROR);
    ahb_read(REG_ID + 13'h1, value, EXPECT_ERROR);
    expect_reg(REG_TPL_LEN, params[0]);
    expect_reg(REG_STATUS, ST_REFUSED, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, ST_REFUSED);

    // TRANSFERS THAT ARE NOT FOR THIS SLAVE
    xfer_count = 0;
    xfer_add(1'b1, REG_TPL_LEN, 32'h7, EXPECT_OKAY, '0, 3'd2, TRANS_IDLE, 1'b1);
    xfer_add(1'b1, REG_TPL_LEN, 32'h9, EXPECT_OKAY, '0, 3'd2, TRANS_NONSEQ, 1'b0);
    xfer_add(1'b0, REG_TPL_LEN, params[0], EXPECT_OKAY, '1);
    ahb_run();

    // CTRL WITHOUT A COMMAND, AND ITS UPPER BITS
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_CTRL, 32'hFFFF_FFC0);
    expect_reg(REG_STATUS, 32'h0);

    // LOAD AND ITS REFUSALS
    phase("refusals in LOAD");
    source_restart = 1'b1;
    wait (!source_restart);
    ahb_write(REG_CTRL, 32'hFFFF_FFC0 | CMD_SYNC);
    expect_reg(REG_STATUS, ST_LINK_SYNC, 32'hFFFF_FFFF);
    source_gap = 30;
    beats_mark = beats_accepted;
    link_budget = BEATS;
    source_left = 100;
    ahb_write(REG_CTRL, CMD_ARM);
    expect_reg(REG_STATUS, MODE_LOAD | ST_LINK_SYNC, ST_MODE | ST_ROI_VALID | ST_LINK_SYNC | ST_DRAINING);
    ahb_write(REG_CTRL, CMD_START, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_ARM, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_SYNC, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_DRAIN, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_BIST, EXPECT_ERROR);
    ahb_write(REG_CAND_COUNT, 32'h3, EXPECT_ERROR);
    ahb_write(TEMPLATE_BASE + 13'h8, 32'h1, EXPECT_ERROR);
    ahb_read(TABLE_BASE, value, EXPECT_ERROR);
    expect_reg(REG_CAND_COUNT, params[1]);
    expect_reg(REG_STATUS, MODE_LOAD | ST_REFUSED, ST_MODE | ST_REFUSED);
    ahb_write(REG_STATUS, ST_REFUSED);
    source_left = source_left + BEATS - 100 + 1;
    for (int i = 0; i < 40 * BEATS && beats_accepted - beats_mark < BEATS; i++)
      @(posedge clk_core);
    wait_status(ST_MODE | ST_ROI_VALID | ST_LINK_SYNC | ST_REFUSED, MODE_IDLE | ST_ROI_VALID | ST_LINK_SYNC,
                200, waited);

    // START CHECKS
    write_case(candidates, 1'b1);
    xfer_count = 0;
    for (int p = 0; p < int'(params[0]); p++) begin
      xfer_add(1'b0, TEMPLATE_BASE + 13'(p * 8), template_words[p][31:0], EXPECT_OKAY, '1);
      xfer_add(1'b0, TEMPLATE_BASE + 13'(p * 8 + 4), template_words[p][63:32], EXPECT_OKAY, '1);
    end
    ahb_run();
    for (int i = 0; i < 5; i++) begin
      case (i)
        0: ahb_write(REG_TPL_LEN, 32'd0);
        1: ahb_write(REG_TPL_LEN, 32'd513);
        2: ahb_write(REG_CAND_COUNT, 32'd0);
        3: ahb_write(REG_CAND_COUNT, 32'd65);
        default: ahb_write(REG_ITER_MAX, 32'd0);
      endcase
      ahb_write(REG_CTRL, CMD_START, EXPECT_ERROR);
      expect_reg(REG_STATUS, MODE_IDLE | ST_REFUSED, ST_MODE | ST_REFUSED);
      ahb_write(REG_STATUS, ST_REFUSED);
      ahb_write(REG_TPL_LEN + 13'((i < 2 ? 0 : i < 4 ? 1 : 6) * 4), params[i < 2 ? 0 : i < 4 ? 1 : 6]);
    end

    // JOB AND ITS REFUSALS
    phase("refusals in JOB");
    xfer_count = 0;
    xfer_add(1'b1, REG_CTRL, CMD_START);
    xfer_add(1'b1, TEMPLATE_BASE, 32'hDEAD_BEEF, EXPECT_ERROR);
    ahb_run();
    started = core_cycle;
    expect_reg(REG_STATUS, MODE_JOB | ST_REFUSED, ST_MODE | ST_REFUSED | ST_DONE);
    ahb_write(REG_CTRL, CMD_ARM, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_SYNC, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_DRAIN, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_ABORT, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_BIST, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_START, EXPECT_ERROR);
    ahb_write(REG_CTRL, 32'hFFFF_FFC0);
    ahb_read(TABLE_BASE, value, EXPECT_ERROR);
    for (int i = 0; i < 9; i++)
      ahb_write(REG_TPL_LEN + 13'(i * 4), params[i] ^ 32'h1, EXPECT_ERROR);
    for (int i = 0; i < 9; i++)
      expect_reg(REG_TPL_LEN + 13'(i * 4), params[i]);
    for (int i = 0; i < 3; i++)
      ahb_write(REG_BIST_MAP + 13'(i * 4), 32'hFFFF_FFFF);
    ahb_write(REG_IRQ_EN, 32'h0);
    ahb_write(REG_STATUS, ST_REFUSED);
    expect_reg(REG_STATUS, MODE_JOB, ST_MODE | ST_REFUSED);
    wait_status(ST_MODE | ST_DONE, MODE_IDLE | ST_DONE, 250_000, waited);
    expect_irq(1'b0, "with DONE but IRQ_EN clear");
    check_job(candidates, core_cycle - started);

    // DONE AND THE INTERRUPT
    ahb_write(REG_STATUS, ~ST_DONE);
    expect_reg(REG_STATUS, ST_DONE, ST_DONE);
    ahb_write(REG_IRQ_EN, 32'h1);
    expect_irq(1'b1, "after IRQ_EN set with DONE");
    ahb_write(REG_IRQ_EN, 32'h0);
    expect_irq(1'b0, "after IRQ_EN cleared");
    ahb_write(REG_IRQ_EN, 32'h1);
    expect_irq(1'b1, "after IRQ_EN set again");

    // SECOND JOB FROM THE SAME POSES
    phase("second job");
    write_case(candidates, 1'b1);
    ahb_write(REG_CTRL, CMD_START);
    started = core_cycle;
    expect_irq(1'b0, "after START cleared DONE");
    expect_reg(REG_STATUS, MODE_JOB, ST_MODE | ST_DONE);
    wait_status(ST_MODE | ST_DONE, MODE_IDLE | ST_DONE, 250_000, waited);
    expect_irq(1'b1, "after the second DONE");
    check_job(candidates, core_cycle - started);
    ahb_write(REG_STATUS, ST_DONE);
    expect_irq(1'b0, "after DONE cleared");
    expect_reg(REG_STATUS, ST_ROI_VALID | ST_LINK_SYNC, 32'hFFFF_FFFF);
  endtask

  // GRADIENT LINK
  // One BIST or ARM write against the last beat of a load. The beat is
  // withheld and then offered delay core cycles after the clk_ahb edge at
  // which the write is queued. The master drives the address phase one
  // clk_ahb cycle later. Behind the beat the source offers the next region,
  // and gap returns the cycles from the last beat to the next one accepted.
  task automatic command_at_last_beat(logic [31:0] command, int delay, output bit accepted,
                                      output longint gap);
    longint waited;
    longint last_cycle;
    real lag;

    beats_mark = beats_accepted;
    link_budget = command == CMD_ARM ? 2 * BEATS : BEATS;
    source_left = BEATS - 1;
    ahb_write(REG_CTRL, CMD_ARM);
    wait (beats_accepted - beats_mark == BEATS - 1);
    repeat (8) @(posedge clk_core);

    // The simulator rounds both half periods to 1 ps, so the clocks drift by
    // about 2 ps every 67 ns. The write is therefore queued at a clk_ahb edge
    // that lags a clk_core edge by 3.0 to 4.7 ns, which keeps every edge of its
    // crossing at least 1.3 ns from a clk_core edge in every try.
    do begin
      @(posedge clk_ahb);
      #0.01;
      lag = $realtime - 0.01 - core_edge_ns;
    end while (lag < 3.0 || lag >= 3.0 + period_ns / 5.0);

    gap = 0;
    fork
      ahb_write(REG_CTRL, command, EXPECT_EITHER);
      begin
        repeat (delay) @(posedge clk_core);
        #(HOLD_NS);
        source_left = 1 + BEATS;
        for (int i = 0; i < 100 && beats_accepted - beats_mark < BEATS; i++)
          @(posedge clk_core);
        last_cycle = last_beat_cycle;
        for (int i = 0; i < 20 && beats_accepted - beats_mark == BEATS; i++)
          @(posedge clk_core);
        if (beats_accepted - beats_mark > BEATS)
          gap = last_beat_cycle - last_cycle;
      end
    join
    accepted = xfer_resp[0] == OKAY;
    if (beats_accepted - beats_mark < BEATS)
      fail($sformatf("last beat offered after %0d cycles: load took %0d beats", delay,
                     beats_accepted - beats_mark));

    // NEXT LOAD OR BIST
    if (accepted && command == CMD_ARM) begin
      for (int i = 0; i < 40 * BEATS && beats_accepted - beats_mark < 2 * BEATS; i++)
        @(posedge clk_core);
      wait_status(ST_MODE | ST_ROI_VALID, MODE_IDLE | ST_ROI_VALID, 200, waited);
    end else if (accepted) begin
      wait_status(ST_BIST_DONE | ST_MODE, ST_BIST_DONE | MODE_IDLE, 40_000, waited);
      expect_reg(REG_STATUS, ST_BIST_DONE | ST_LINK_SYNC,
                 ST_MODE | ST_ROI_VALID | ST_LINK_SYNC | ST_BIST_DONE | ST_BIST_FAIL | ST_REFUSED);
      expect_reg(REG_BIST_MAP, 32'h0);
      ahb_write(REG_STATUS, ST_BIST_DONE);
    end else begin
      expect_reg(REG_STATUS, MODE_IDLE | ST_ROI_VALID | ST_LINK_SYNC | ST_REFUSED,
                 ST_MODE | ST_ROI_VALID | ST_LINK_SYNC | ST_BIST_DONE | ST_REFUSED);
      ahb_write(REG_STATUS, ST_REFUSED);
    end
    link_budget = 0;
    restart_source();
  endtask

  task automatic test_link();
    longint waited;
    int drained;
    int bist_taken;
    int first_delay;
    bit accepted;
    longint gap;

    read_case("r1_8cand_16pt");

    // ABORT OF A NORMAL LOAD
    phase("abort of a load");
    restart_source();
    source_gap = 0;
    beats_mark = beats_accepted;
    link_budget = BEATS;
    source_left = 300;
    ahb_write(REG_CTRL, CMD_ARM);
    wait (beats_accepted - beats_mark == 300);
    repeat (20) @(posedge clk_core);
    ahb_write(REG_CTRL, CMD_ABORT);
    link_budget = 0;
    expect_reg(REG_STATUS, MODE_IDLE, ST_MODE | ST_ROI_VALID | ST_LINK_SYNC | ST_DRAINING);
    source_left = BEATS - 300 + 1;
    repeat (50) @(posedge clk_core);
    ahb_write(REG_CTRL, CMD_ARM, EXPECT_ERROR);
    ahb_write(REG_CTRL, CMD_START, EXPECT_ERROR);
    ahb_write(REG_STATUS, ST_REFUSED);

    // CORE RESET IN THE MIDDLE OF A REGION
    phase("core reset after 500 beats");
    restart_source();
    beats_mark = beats_accepted;
    link_budget = BEATS;
    source_left = BEATS;
    ahb_write(REG_CTRL, CMD_ARM);
    wait (beats_accepted - beats_mark == 500);
    #1.0;
    rst_core_n = 1'b0;
    link_budget = 0;
    repeat (5) @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    core_first_access();
    repeat (20) @(posedge clk_core);
    if (!grad_valid || source_index != 500)
      fail($sformatf("source not holding beat 500 (valid %b, beat %0d)", grad_valid, source_index));

    // ARM REFUSED UNTIL A DRAIN
    phase("drain");
    ahb_write(REG_CTRL, CMD_ARM, EXPECT_ERROR);
    expect_reg(REG_STATUS, MODE_IDLE | ST_REFUSED, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, ST_REFUSED);
    beats_mark = beats_accepted;
    link_budget = BEATS;
    ahb_write(REG_CTRL, CMD_DRAIN);
    expect_reg(REG_STATUS, MODE_LOAD | ST_DRAINING, ST_MODE | ST_DRAINING | ST_LINK_SYNC | ST_ROI_VALID);
    for (int i = 0; i < 40 * BEATS && beats_accepted - beats_mark < BEATS - 500; i++)
      @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    drained = beats_accepted - beats_mark;
    if (drained != BEATS - 500)
      fail($sformatf("drain took %0d beats, expected %0d", drained, BEATS - 500));
    expect_reg(REG_STATUS, MODE_LOAD | ST_DRAINING, ST_MODE | ST_DRAINING | ST_ROI_VALID);
    ahb_write(REG_CTRL, CMD_ABORT);
    link_budget = 0;
    expect_reg(REG_STATUS, MODE_IDLE | ST_LINK_SYNC, 32'hFFFF_FFFF);

    // CLEAN LOAD AND JOB
    phase("clean load and job");
    load_roi(0);
    write_case(int'(params[1]) + 1, 1'b1);
    run_job(waited);
    check_job(int'(params[1]) + 1, waited);

    // DRAIN OVER A LOADED REGION
    // The drained region is flat, so a beat written to the banks would change the results.
    phase("drain over a loaded region");
    for (int i = 0; i < BEATS; i++)
      roi[i] = '0;
    restart_source();
    beats_mark = beats_accepted;
    link_budget = BEATS;
    source_left = BEATS;
    ahb_write(REG_CTRL, CMD_DRAIN);
    for (int i = 0; i < 40 * BEATS && beats_accepted - beats_mark < BEATS; i++)
      @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    ahb_write(REG_CTRL, CMD_ABORT);
    link_budget = 0;
    expect_reg(REG_STATUS, MODE_IDLE | ST_ROI_VALID | ST_LINK_SYNC | ST_DONE, 32'hFFFF_FFFF);
    read_case("r1_8cand_16pt");
    write_case(int'(params[1]) + 1, 1'b1);
    run_job(waited);
    check_job(int'(params[1]) + 1, waited);

    // ABORT NEAR THE LAST BEAT
    // Either the ABORT is decided during the load and ends it, or it is
    // decided in IDLE, refused, and the load stands.
    phase("abort near the last beat");
    for (int k = 0; k < 4; k++) begin
      restart_source();
      beats_mark = beats_accepted;
      link_budget = BEATS;
      source_left = BEATS;
      ahb_write(REG_CTRL, CMD_ARM);
      wait (beats_accepted - beats_mark >= BEATS - 7 - 2 * k);
      ahb_write(REG_CTRL, CMD_ABORT, EXPECT_EITHER);
      link_budget = 0;
      repeat (20) @(posedge clk_core);
      phase($sformatf("ABORT answered %s, %0d beats taken", response_name(xfer_resp[0]), beats_accepted - beats_mark));
      if (xfer_resp[0] == OKAY) begin
        if (beats_accepted - beats_mark == BEATS)
          fail("ABORT answered OKAY after the load took all its beats");
        expect_reg(REG_STATUS, MODE_IDLE | ST_DONE, 32'hFFFF_FFFF);
      end else begin
        if (beats_accepted - beats_mark != BEATS)
          fail($sformatf("ABORT refused but the load took %0d beats", beats_accepted - beats_mark));
        expect_reg(REG_STATUS, MODE_IDLE | ST_ROI_VALID | ST_LINK_SYNC | ST_DONE | ST_REFUSED, 32'hFFFF_FFFF);
        ahb_write(REG_STATUS, ST_REFUSED);
      end
    end

    // AHB RESET MID-LOAD
    // The load carries on through the reset and takes every beat.
    phase("AHB reset mid-load");
    restart_source();
    beats_mark = beats_accepted;
    link_budget = BEATS;
    source_left = BEATS;
    ahb_write(REG_CTRL, CMD_ARM);
    wait (beats_accepted - beats_mark >= 300);
    @(posedge clk_ahb);
    #5.0;
    rst_ahb_n = 1'b0;
    repeat (10) @(posedge clk_ahb);
    #4.0;
    rst_ahb_n = 1'b1;
    for (int i = 0; i < 40 * BEATS && beats_accepted - beats_mark < BEATS; i++)
      @(posedge clk_core);
    if (beats_accepted - beats_mark != BEATS)
      fail($sformatf("load through an AHB reset took %0d of %0d beats", beats_accepted - beats_mark, BEATS));
    wait_status(ST_MODE | ST_ROI_VALID | ST_LINK_SYNC | ST_REFUSED, MODE_IDLE | ST_ROI_VALID | ST_LINK_SYNC,
                200, waited);

    // BIST AT THE LAST BEAT
    // A BIST that reaches the core two or more cycles ahead of the last beat
    // is decided in LOAD and refused. Offering the beat one cycle earlier at
    // each try, the first BIST accepted reached the core in the cycle before
    // the beat and the second in the cycle of the beat.
    phase("BIST at the last beat");
    restart_source();
    bist_taken = 0;
    first_delay = 0;
    for (int delay = 12; delay >= 0 && bist_taken < 2; delay--) begin
      command_at_last_beat(CMD_BIST, delay, accepted, gap);
      phase($sformatf("BIST with the last beat offered after %0d cycles %0s", delay,
                      accepted ? "accepted" : "refused"));
      if (accepted && delay == 12)
        fail("BIST accepted with the last beat offered after 12 cycles");
      if (accepted && bist_taken == 0)
        first_delay = delay;
      if (accepted)
        bist_taken++;
      else if (bist_taken > 0)
        fail($sformatf("BIST refused with the last beat offered after %0d cycles, accepted after %0d",
                       delay, delay + 1));
    end
    if (bist_taken < 2)
      fail("no BIST accepted against the last beat");

    // ARM AT THE LAST BEAT
    // ARM crosses the bridge like BIST, so the same two delays put it in the
    // cycle before the beat and in the cycle of the beat. It is decided two
    // cycles after the beat and grad_ready rises in the cycle after that.
    phase("ARM at the last beat");
    for (int delay = first_delay; delay > first_delay - 2 && bist_taken == 2; delay--) begin
      command_at_last_beat(CMD_ARM, delay, accepted, gap);
      if (!accepted)
        fail($sformatf("ARM refused with the last beat offered after %0d cycles", delay));
      else if (gap != 3)
        fail($sformatf("ARM with the last beat offered after %0d cycles: next load began %0d cycles later, expected 3",
                       delay, gap));
    end
  endtask

  // TEMPLATE GRADIENTS OUTSIDE THE FORMAT
  // On a region of constant gradient (0, 1.0) every derivative is zero, so jx
  // and jy are zero and dot equals tpy. Every candidate then stops as singular
  // after one pass, ranks by its index and scores the sum of its points' tpy.
  // At 45 and 225 degrees a template gradient of (2.0, 2.0) or (-2.0, -2.0)
  // rotates past the 16-bit range, so tpy saturates at both ends.
  task automatic test_format();
    longint waited;
    logic [15:0] ox;
    logic [15:0] oy;
    logic [15:0] gradient;
    logic [63:0] poses [4] = '{64'h4000_2000_1000_2000, 64'h6000_A000_0540_0A80,
                               64'h2000_2000_1880_32C0, 64'h4000_A000_1400_1400};
    longint score [2];
    int points;

    case_name = "format";
    points = 24;
    for (int i = 0; i < BEATS; i++)
      roi[i] = {16'h4000, 16'h0000, 16'h4000, 16'h0000};

    score = '{0, 0};
    for (int p = 0; p < 512; p++) begin
      ox = 16'((p % 7 - 3) * 256);
      oy = 16'((p % 5 - 2) * 256);
      case (p % 4)
        0, 1: gradient = 16'h7FFF;
        2: gradient = 16'h8000;
        default: gradient = 16'h0000;
      endcase
      template_words[p] = p < points ? {gradient, gradient, oy, ox} : 64'h0;
      if (p < points && p % 4 < 2) begin
        score[0] += 32767;
        score[1] -= 32768;
      end else if (p < points && p % 4 == 2) begin
        score[0] -= 32768;
        score[1] += 32767;
      end
    end

    // Candidates 0 and 2 are at 45 degrees, 1 and 3 at 225. Candidate 4 lies
    // past CAND_COUNT and must be left alone.
    for (int w = 0; w < 256; w++)
      table_in[w] = '0;
    for (int c = 0; c < 4; c++) begin
      table_in[4 * c] = poses[c];
      table_out[4 * c] = poses[c];
      table_out[4 * c + 1] = {6'd0, 10'(points), 48'(score[c % 2])};
      table_out[4 * c + 2] = {5'd0, 3'd3, 8'd1, 48'd0};
      table_out[4 * c + 3] = 64'(c);
    end
    table_in[16] = 64'h4000_1234_0200_0100;
    table_in[17] = 64'h0123_4567_89AB_CDEF;
    for (int w = 16; w < 256; w++)
      table_out[w] = table_in[w];
    params = '{32'(points), 32'd4, 32'h20, 32'h20, 32'h400, 32'h400, 32'd10, 32'd16, 32'd1};

    phase("load");
    restart_source();
    load_roi(0);

    phase("job");
    write_case(5, 1'b1);
    run_job(waited);
    check_job(5, waited);
  endtask


  // PARTITION AT ITS OWN PORTS
  task automatic part_feed(logic [1:0] kind, logic [9:0] address, logic [63:0] data);
    @(posedge clk_core);
    #(HOLD_NS);
    part_feed_valid = 1'b1;
    part_feed_kind = kind;
    part_feed_addr = address;
    part_feed_data = data;
    @(posedge clk_core);
    #(HOLD_NS);
    part_feed_valid = 1'b0;
    part_feed_data = '0;
  endtask

  // One pass of the pose (10, 10) px at angle 0 and scale 1.0, with points whose template
  // gradient is (1.0, 0), over a region of constant gradient (0, 1.0). Then jx = jy = 0 and
  // ja = jr = 1.0, so only Haa and ba are nonzero, each 16384 a point.
  task automatic part_pass(int points);
    part_feed(2'd1, 10'h000, {16'd0, 16'd16384, 16'd2560, 16'd2560});
    part_feed(2'd1, 10'h001, {31'd0, 1'b1, 16'd0, 16'd16384});
    part_feed(2'd3, 10'd0, '0);
    repeat (point_interval) @(posedge clk_core);
    for (int p = 0; p < points; p++) begin
      part_feed(2'd2, 10'(p), {16'd0, 16'd16384, 16'((p % 3 - 1) * 256), 16'((p % 5 - 2) * 256)});
      repeat (point_interval - 2) @(posedge clk_core);
    end
    part_feed(2'd3, 10'd1, '0);
  endtask

  task automatic part_results(int points);
    logic [47:0] expected [11];
    int waited;

    expected = '{default: '0};
    expected[5] = 48'(points * 16384);
    expected[8] = 48'(points * 16384);
    expected[10] = 48'(points);
    waited = 0;
    while (!part_res_valid && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    for (int w = 0; w < 11; w++) begin
      if (!part_res_valid)
        fail($sformatf("partition res_valid low at result word %0d", w));
      else if (part_res_data !== expected[w])
        fail($sformatf("partition result word %0d is %h, expected %h", w, part_res_data, expected[w]));
      @(negedge clk_core);
    end
    if (part_res_valid)
      fail("partition res_valid high after 11 words");
  endtask

  task automatic test_partition();
    int cycles;
    int duration;

    // REGION
    phase("partition load");
    for (int k = 0; k < BEATS; k++)
      part_feed(2'd0, 10'(k), {16'h4000, 16'h0000, 16'h4000, 16'h0000});

    // PASS
    phase("partition pass");
    part_pass(20);
    part_results(20);

    // RESULT WORD IN TEST MODE
    // The clock gates are transparent in test mode, so the result register shifts every cycle,
    // yet res_data must keep the count word of the last pass.
    phase("partition result in test mode");
    @(negedge clk_core);
    part_scan_mode = 1'b1;
    for (int i = 0; i < 24; i++) begin
      @(negedge clk_core);
      if (part_res_valid || part_res_data !== 48'd20)
        fail($sformatf("partition res_valid %b res_data %h in test mode, expected 0 and the count 20",
                       part_res_valid, part_res_data));
    end
    part_scan_mode = 1'b0;
    @(posedge clk_core);
    #(0.25 * period_ns);
    part_rst_n = 1'b0;
    repeat (3) @(negedge clk_core);
    part_rst_n = 1'b1;
    repeat (4) @(posedge clk_core);

    // RESET ASSERTED MID-STREAM
    // The reset must act at once, not at the next clock edge.
    phase("partition reset mid-stream");
    part_pass(12);
    while (!part_res_valid)
      @(negedge clk_core);
    @(posedge clk_core);
    #(0.25 * period_ns);
    part_rst_n = 1'b0;
    @(negedge clk_core);
    if (part_res_valid)
      fail("partition res_valid still high half a cycle after rst_core_n fell");
    repeat (3) @(negedge clk_core);
    part_rst_n = 1'b1;
    repeat (4) @(posedge clk_core);
    part_pass(7);
    part_results(7);

    // BIST
    phase("partition BIST");
    @(posedge clk_core);
    #(HOLD_NS);
    part_mbist_start = 1'b1;
    cycles = 0;
    while (!part_mbist_done && cycles < 20_000) begin
      @(negedge clk_core);
      cycles++;
    end
    duration = cycles;
    if (duration < 15_300 || duration > 16_500)
      fail($sformatf("partition BIST took %0d cycles, expected about 15,400", duration));
    if (part_mbist_fail !== 4'b0000)
      fail($sformatf("partition mbist_fail %b with good banks", part_mbist_fail));
    @(posedge clk_core);
    #(HOLD_NS);
    part_mbist_start = 1'b0;
    repeat (4) @(negedge clk_core);
    if (part_mbist_done)
      fail("partition mbist_done held after mbist_start fell");

    // BIST WITH ONE WRITE LOST
    // Test mode forces the macro enables low, which the bench uses to drop exactly one access: the
    // first write of the fifth March element (w0 at address 511), 1,534 slots of three cycles before
    // the last read, which comes three cycles before mbist_done rises. Address 511 then still holds
    // ones, which only that last read of the sixth element can find, so every bank must fail.
    phase("partition BIST with a lost write");
    @(posedge clk_core);
    #(HOLD_NS);
    part_mbist_start = 1'b1;
    repeat (duration - 4 - 3 * 1534 - 2) @(posedge clk_core);
    @(negedge clk_core);
    part_scan_mode = 1'b1;
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    part_scan_mode = 1'b0;
    cycles = 0;
    while (!part_mbist_done && cycles < 5_000) begin
      @(negedge clk_core);
      cycles++;
    end
    if (!part_mbist_done || cycles != 3 * 1534 + 2)
      fail($sformatf("partition BIST with a lost write ended %0d cycles after the write, expected %0d",
                     cycles, 3 * 1534 + 2));
    if (part_mbist_fail !== 4'b1111)
      fail($sformatf("partition mbist_fail %b after a lost write at the last address, expected 1111",
                     part_mbist_fail));

    // RESET IN TEST MODE
    // Test mode holds the partition's reset inactive, so the BIST result must stand.
    phase("partition reset in test mode");
    @(negedge clk_core);
    part_scan_mode = 1'b1;
    @(negedge clk_core);
    part_rst_n = 1'b0;
    for (int i = 0; i < 8; i++) begin
      @(negedge clk_core);
      if (i == 3)
        part_rst_n = 1'b1;
      if (!part_mbist_done || part_mbist_fail !== 4'b1111)
        fail($sformatf("partition mbist_done %b mbist_fail %b after a reset in test mode, expected 1 and 1111",
                       part_mbist_done, part_mbist_fail));
    end
    part_scan_mode = 1'b0;
    @(negedge clk_core);
    if (!part_mbist_done || part_mbist_fail !== 4'b1111)
      fail("partition BIST result lost when test mode ended");
    part_mbist_start = 1'b0;
    repeat (4) @(negedge clk_core);
    if (part_mbist_done)
      fail("partition mbist_done held after mbist_start fell");
  endtask

  // TEST SELECTION
  // Each test runs in a process of its own, since the simulator copies every
  // task into its caller and one process holding all tests builds slowly.
  bit bench_ready = 1'b0;
  bit bench_done = 1'b0;

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      bench_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "virus") begin
      test_virus();
      bench_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "mbist") begin
      test_mbist();
      bench_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets") begin
      test_resets();
      bench_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "cases") begin
      test_cases();
      bench_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "modes") begin
      test_modes();
      bench_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "link") begin
      test_link();
      bench_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "format") begin
      test_format();
      bench_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "partition") begin
      test_partition();
      bench_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_orders") begin
      test_reset_orders();
      bench_done = 1'b1;
    end
  end

  // MAIN SEQUENCE
  initial begin
    logic [31:0] id_value;

    for (int d = 0; d < 8; d++)
      wmap_seen[d] = '0;
    for (int i = 0; i < BEATS; i++)
      source_roi[i] = '0;

    #1.0;
    if (test_name == "scan") begin
      test_scan();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    part_rst_n = 1'b0;
    #0.5;
    scan_mode = 1'b0;
    part_scan_mode = 1'b0;
    repeat (6) @(posedge clk_ahb);
    monitors_on = 1'b1;
    #2.0;
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    part_rst_n = 1'b1;

    // BRIDGE UP
    for (int i = 0; i < 200; i++) begin
      ahb_read(REG_ID, id_value, EXPECT_EITHER);
      if (xfer_resp[0] == OKAY)
        break;
    end
    if (id_value !== ID_VALUE)
      fail($sformatf("ID reads %h after the first reset", id_value));
    nmac = int'(id_value[3:0]);
    point_interval = nmac > 0 ? (9 + nmac - 1) / nmac : 3;

    bench_ready = 1'b1;
    wait (bench_done);
    repeat (4) @(posedge clk_core);
    if (wmap_errors != 0)
      fail($sformatf("%0d wafer-map mismatches", wmap_errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
