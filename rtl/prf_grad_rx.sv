// Gradient link receiver for region loads and drains.
module prf_grad_rx
  import prf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        grad_valid,
  output logic        grad_ready,
  input  logic [63:0] grad_data,
  input  logic        load_arm,
  input  logic        drain_start,
  input  logic        load_abort,
  output logic        load_done,
  output logic        load_last,
  output logic        load_active,
  output logic        draining,
  output logic        pix_valid,
  output logic [9:0]  pix_index,
  output logic [63:0] pix_data
);

  logic [9:0] beat_count;
  logic accept;
  logic load_accept;
  logic load_next;
  logic draining_next;

  // HANDSHAKE
  assign accept = grad_valid && grad_ready;
  assign load_accept = accept && load_active;
  assign load_last = load_accept && beat_count == 10'(ROI_BEATS - 1);

  assign load_next = (load_active || load_arm) && !load_abort && !load_last;
  assign draining_next = (draining || drain_start) && !load_abort;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      load_active <= 1'b0;
      draining <= 1'b0;
      grad_ready <= 1'b0;
      load_done <= 1'b0;
      beat_count <= 10'd0;
    end else begin
      load_active <= load_next;
      draining <= draining_next;
      grad_ready <= load_next || draining_next;
      load_done <= load_last;
      if (load_arm)
        beat_count <= 10'd0;
      else if (load_accept)
        beat_count <= beat_count + 10'd1;
    end

  // PIXEL FEED
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pix_valid <= 1'b0;
    else
      pix_valid <= load_accept;

  always_ff @(posedge clk)
    if (load_accept) begin
      pix_index <= beat_count;
      pix_data <= grad_data;
    end

  // CHECKS
  start_when_stopped: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    !((load_arm || drain_start) && (load_active || draining)));
  ready_only_when_running: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(grad_ready && !(load_active || draining)));

endmodule
