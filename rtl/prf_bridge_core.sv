// Core end of the clock-domain bridge.
module prf_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        req_async,
  input  logic        up_async,
  input  logic        seen_down_async,
  input  logic        req_write_async,
  input  logic [12:2] req_addr_async,
  input  logic [31:0] req_wdata_async,
  input  logic        req_size_ok_async,
  output logic        ack,
  output logic        up,
  output logic        seen_down,
  output logic [31:0] rdata,
  output logic        err,
  output logic        creq_valid,
  output logic        creq_write,
  output logic [12:2] creq_addr,
  output logic [31:0] creq_wdata,
  output logic        creq_size_ok,
  input  logic        cresp_valid,
  input  logic        cresp_err,
  input  logic [31:0] cresp_rdata
);

  logic req_sync;
  logic ahb_up;
  logic ahb_seen_down;
  logic [1:0] settle;
  logic settled;
  logic own_ready;
  logic busy;                           // request presented, response outstanding
  logic take;

  // SYNCHRONIZERS
  prf_sync #(
    .WIDTH (3)
  ) u_sync_bridge (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({req_async, up_async, seen_down_async}),
    .sync_out ({req_sync, ahb_up, ahb_seen_down})
  );

  // LINK STATE
  // The synchronizers read zero for two cycles after our own reset. Decisions
  // on the AHB lines wait until they have settled.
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
      if (!up && ahb_seen_down)
        up <= 1'b1;
      if (up && !ahb_seen_down)
        own_ready <= 1'b1;
      if (settled && !ahb_up && !busy && !ack)
        seen_down <= 1'b1;
      else if (ahb_up)
        seen_down <= 1'b0;
    end

  // REQUEST
  // A request is taken only while the AHB end is up, to drop one left behind
  // by an AHB reset.
  assign take = req_sync && !ack && !busy && settled && own_ready && ahb_up && !seen_down;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      creq_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      creq_valid <= take;
      if (take)
        busy <= 1'b1;
      else if (cresp_valid)
        busy <= 1'b0;
    end

  always_ff @(posedge clk)
    if (take) begin
      creq_write <= req_write_async;
      creq_addr <= req_addr_async;
      creq_wdata <= req_wdata_async;
      creq_size_ok <= req_size_ok_async;
    end

  // RESPONSE
  // A response that finds the AHB end down is discarded. No reset on the
  // response word, because a core reset while ack is high must not change it
  // under the AHB end's sampling.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ack <= 1'b0;
    else if (cresp_valid && ahb_up)
      ack <= 1'b1;
    else if (!req_sync || !ahb_up)
      ack <= 1'b0;

  always_ff @(posedge clk)
    if (cresp_valid) begin
      rdata <= cresp_rdata;
      err <= cresp_err;
    end

  // CHECKS
  response_expected: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(cresp_valid && !busy));
  response_stable: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(ack && cresp_valid));
  response_later: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(creq_valid && cresp_valid));

endmodule
