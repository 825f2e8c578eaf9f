// AHB-Lite slave and the AHB end of the clock-domain bridge.
module prf_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        scan_mode,
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        req,
  output logic        up,
  output logic        seen_down,
  output logic        req_write,
  output logic [12:2] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_size_ok,
  input  logic        ack_async,
  input  logic        up_async,
  input  logic        seen_down_async,
  input  logic [31:0] rdata_async,
  input  logic        err_async,
  input  logic        irq_level_async,
  output logic        irq_done
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  logic address_accept;
  logic phase_valid;                    // our data phase in progress
  logic phase_write;
  logic [12:2] phase_addr;
  logic phase_size_ok;

  logic ack_sync;
  logic core_up;
  logic core_seen_down;
  logic [1:0] settle;
  logic settled;
  logic own_ready;
  logic hold_for_init;
  logic core_down;
  logic link_ready;
  logic awaiting;
  logic issue;
  logic response;
  logic abandon;
  logic answer_okay;
  logic answer_error;

  // SYNCHRONIZERS
  prf_sync #(
    .WIDTH (3)
  ) u_sync_bridge (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({ack_async, up_async, seen_down_async}),
    .sync_out ({ack_sync, core_up, core_seen_down})
  );

  prf_sync #(
    .WIDTH (1)
  ) u_sync_irq (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (irq_level_async),
    .sync_out (irq_done)
  );

  // ADDRESS PHASE
  // The capture has no reset and the phase flag is reset by the pin, because
  // the fabric can start a transfer while the synchronized reset is still low.
  assign address_accept = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);

  always_ff @(posedge clk)
    if (address_accept) begin
      phase_write <= ahb_hwrite;
      phase_addr <= ahb_haddr[12:2];
      phase_size_ok <= (ahb_hsize == HSIZE_WORD) && (ahb_haddr[1:0] == 2'b00);
    end

  // DATA PHASE
  always_ff @(posedge clk or negedge rst_pin_n)
    if (!rst_pin_n) begin
      phase_valid <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (ahb_hready) begin
      phase_valid <= address_accept;
      ahb_hreadyout <= !address_accept;
      ahb_hresp <= 1'b0;
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (answer_okay) begin
      ahb_hreadyout <= 1'b1;
    end else if (answer_error) begin
      ahb_hresp <= 1'b1;
    end

  always_ff @(posedge clk or negedge rst_pin_n)
    if (!rst_pin_n)
      ahb_hrdata <= '0;
    else if (answer_okay)
      ahb_hrdata <= rdata_async;

  // LINK STATE
  // The synchronizers read zero for two cycles after our own reset. Decisions
  // on the core's lines wait until they have settled.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};

  assign settled = settle[1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      up <= 1'b0;
      own_ready <= 1'b0;
      seen_down <= 1'b0;
    end else begin
      if (!up && core_seen_down)
        up <= 1'b1;
      if (up && !core_seen_down)
        own_ready <= 1'b1;
      if (settled && !core_up && !req)
        seen_down <= 1'b1;
      else if (core_up)
        seen_down <= 1'b0;
    end

  // The core end is taken as reset, and a waiting transfer ended with ERROR, only while its up reads
  // low. While this end re-initializes, up reads low until the core end has answered the handshake,
  // whether or not it was reset; once the core end reports seen_down, or this end has raised up on such
  // a report, it is out of reset and the transfer is held until the bridge is up. seen_down is part of
  // the handshake and takes no part in this decision.
  assign hold_for_init = !own_ready && (up || core_seen_down);
  assign core_down = settled && !hold_for_init && !core_up;
  assign link_ready = settled && own_ready && core_up && !seen_down && !ack_sync;

  // SERVICE
  assign awaiting = phase_valid && !ahb_hreadyout && !ahb_hresp && !req;
  assign issue = awaiting && link_ready;
  assign response = req && ack_sync;
  assign abandon = req && !ack_sync && !core_up;
  assign answer_okay = response && !err_async;
  assign answer_error = (awaiting && core_down) || (response && err_async) || abandon;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      req <= 1'b0;
    else if (issue)
      req <= 1'b1;
    else if (response || abandon)
      req <= 1'b0;

  // No reset on the request, because an AHB reset while req is high must not
  // change it under the core end's sampling.
  always_ff @(posedge clk)
    if (issue) begin
      req_write <= phase_write;
      req_addr <= phase_addr;
      req_wdata <= ahb_hwdata;
      req_size_ok <= phase_size_ok;
    end

  // CHECKS
  no_request_while_ack: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(req && !$past(req) && $past(ack_sync)));
  request_stable: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    !(req && $past(req) && {req_write, req_addr, req_wdata, req_size_ok} != $past({req_write, req_addr, req_wdata, req_size_ok})));
  one_answer: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(answer_okay && answer_error));

endmodule
