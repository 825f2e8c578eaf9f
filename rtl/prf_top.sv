// Top of the pose refiner: spine logic, four partitions and the wafer-map stages.
module prf_top
  import prf_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  // GRADIENT LINK
  input  logic         grad_valid,
  output logic         grad_ready,
  input  logic [63:0]  grad_data,

  // AHB-LITE
  input  logic         clk_ahb,
  input  logic         rst_ahb_n,
  input  logic         ahb_hsel,
  input  logic [12:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq_done,

  // WAFER-MAP BUS
  input  logic [255:0] wmap_in,
  output logic [255:0] wmap_out,

  // TEST
  // Chains 16 to 19 run through the AHB flops only after stitching in the flow.
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic ahb_rst_n;

  prf_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  prf_reset_sync u_reset_ahb (
    .clk       (clk_ahb),
    .rst_in_n  (rst_ahb_n),
    .scan_mode (scan_mode),
    .rst_out_n (ahb_rst_n)
  );

  // BRIDGE
  logic        bridge_req;
  logic        ahb_up;
  logic        ahb_seen_down;
  logic        bridge_write;
  logic [12:2] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_size_ok;
  logic        bridge_ack;
  logic        core_up;
  logic        core_seen_down;
  logic [31:0] bridge_rdata;
  logic        bridge_err;
  logic        irq_level;

  prf_ahb_slave u_ahb_slave (
    .clk             (clk_ahb),
    .rst_n           (ahb_rst_n),
    .rst_pin_n       (rst_ahb_n),
    .scan_mode       (scan_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .req             (bridge_req),
    .up              (ahb_up),
    .seen_down       (ahb_seen_down),
    .req_write       (bridge_write),
    .req_addr        (bridge_addr),
    .req_wdata       (bridge_wdata),
    .req_size_ok     (bridge_size_ok),
    .ack_async       (bridge_ack),
    .up_async        (core_up),
    .seen_down_async (core_seen_down),
    .rdata_async     (bridge_rdata),
    .err_async       (bridge_err),
    .irq_level_async (irq_level),
    .irq_done        (irq_done)
  );

  logic        creq_valid;
  logic        creq_write;
  logic [12:2] creq_addr;
  logic [31:0] creq_wdata;
  logic        creq_size_ok;
  logic        cresp_valid;
  logic        cresp_err;
  logic [31:0] cresp_rdata;

  prf_bridge_core u_bridge (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .req_async         (bridge_req),
    .up_async          (ahb_up),
    .seen_down_async   (ahb_seen_down),
    .req_write_async   (bridge_write),
    .req_addr_async    (bridge_addr),
    .req_wdata_async   (bridge_wdata),
    .req_size_ok_async (bridge_size_ok),
    .ack               (bridge_ack),
    .up                (core_up),
    .seen_down         (core_seen_down),
    .rdata             (bridge_rdata),
    .err               (bridge_err),
    .creq_valid        (creq_valid),
    .creq_write        (creq_write),
    .creq_addr         (creq_addr),
    .creq_wdata        (creq_wdata),
    .creq_size_ok      (creq_size_ok),
    .cresp_valid       (cresp_valid),
    .cresp_err         (cresp_err),
    .cresp_rdata       (cresp_rdata)
  );

  // CORE REGISTERS
  logic        job_start;
  logic [9:0]  tpl_len;
  logic [6:0]  cand_count;
  logic [15:0] step_thr;
  logic [15:0] astep_thr;
  logic [15:0] max_step;
  logic [15:0] max_astep;
  logic [7:0]  iter_max;
  logic [9:0]  min_points;
  logic [15:0] det_min;
  logic        job_done;
  logic [15:0] pass_count;
  logic [31:0] pass_span;
  logic [31:0] job_cycles;
  logic        win_valid;
  logic        win_table;
  logic        win_write;
  logic [8:0]  win_word;
  logic        win_half;
  logic [31:0] win_wdata;
  logic        win_done;
  logic [31:0] win_rdata;
  logic        load_arm;
  logic        drain_start;
  logic        load_abort;
  logic        load_done;
  logic        load_last;
  logic        bist_run;
  logic [5:0]  bist_done;
  logic [17:0] bist_fail;

  // The mode stays inside the register file. The job engine follows its
  // own job phases and selects pixel beats by their valid.
  /* verilator lint_off PINCONNECTEMPTY */
  prf_core_regs u_regs (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .creq_valid   (creq_valid),
    .creq_write   (creq_write),
    .creq_addr    (creq_addr),
    .creq_wdata   (creq_wdata),
    .creq_size_ok (creq_size_ok),
    .cresp_valid  (cresp_valid),
    .cresp_err    (cresp_err),
    .cresp_rdata  (cresp_rdata),
    .mode         (),
    .job_start    (job_start),
    .tpl_len      (tpl_len),
    .cand_count   (cand_count),
    .step_thr     (step_thr),
    .astep_thr    (astep_thr),
    .max_step     (max_step),
    .max_astep    (max_astep),
    .iter_max     (iter_max),
    .min_points   (min_points),
    .det_min      (det_min),
    .job_done     (job_done),
    .pass_count   (pass_count),
    .pass_span    (pass_span),
    .job_cycles   (job_cycles),
    .win_valid    (win_valid),
    .win_table    (win_table),
    .win_write    (win_write),
    .win_word     (win_word),
    .win_half     (win_half),
    .win_wdata    (win_wdata),
    .win_done     (win_done),
    .win_rdata    (win_rdata),
    .load_arm     (load_arm),
    .drain_start  (drain_start),
    .load_abort   (load_abort),
    .load_done    (load_done),
    .load_last    (load_last),
    .bist_run     (bist_run),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .irq_level    (irq_level)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // GRADIENT RECEIVER
  logic        pix_valid;
  logic [9:0]  pix_index;
  logic [63:0] pix_data;

  // The receiver's own load and drain flags duplicate the mode kept in the
  // core registers, so they are left open here.
  /* verilator lint_off PINCONNECTEMPTY */
  prf_grad_rx u_grad_rx (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .grad_valid  (grad_valid),
    .grad_ready  (grad_ready),
    .grad_data   (grad_data),
    .load_arm    (load_arm),
    .drain_start (drain_start),
    .load_abort  (load_abort),
    .load_done   (load_done),
    .load_last   (load_last),
    .load_active (),
    .draining    (),
    .pix_valid   (pix_valid),
    .pix_index   (pix_index),
    .pix_data    (pix_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // JOB ENGINE
  logic                     feed_valid;
  logic [1:0]               feed_kind;
  logic [9:0]               feed_addr;
  logic [63:0]              feed_data;
  logic [3:0]               res_valid;
  logic [3:0][SUM_BITS-1:0] res_data;
  logic [1:0]               top_bist_done;
  logic [1:0]               top_bist_fail;

  prf_job u_job (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .job_start  (job_start),
    .tpl_len    (tpl_len),
    .cand_count (cand_count),
    .step_thr   (step_thr),
    .astep_thr  (astep_thr),
    .max_step   (max_step),
    .max_astep  (max_astep),
    .iter_max   (iter_max),
    .min_points (min_points),
    .det_min    (det_min),
    .job_done   (job_done),
    .pass_count (pass_count),
    .pass_span  (pass_span),
    .job_cycles (job_cycles),
    .win_valid  (win_valid),
    .win_table  (win_table),
    .win_write  (win_write),
    .win_word   (win_word),
    .win_half   (win_half),
    .win_wdata  (win_wdata),
    .win_done   (win_done),
    .win_rdata  (win_rdata),
    .pix_valid  (pix_valid),
    .pix_index  (pix_index),
    .pix_data   (pix_data),
    .feed_valid (feed_valid),
    .feed_kind  (feed_kind),
    .feed_addr  (feed_addr),
    .feed_data  (feed_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .bist_run   (bist_run),
    .bist_done  (top_bist_done),
    .bist_fail  (top_bist_fail)
  );

  // PARTITIONS
  // Slot s is scored by the partition with part_id s: NW 0, NE 1, SW 2, SE 3.
  logic [3:0]      part_bist_done;
  logic [3:0][3:0] part_bist_fail;

  assign bist_done = {top_bist_done, part_bist_done};
  assign bist_fail = {top_bist_fail, part_bist_fail};

  // Partition chain outputs are joined to the top chains by the flow's
  // scan stitching, so they stay open in the RTL.
  /* verilator lint_off PINCONNECTEMPTY */
  prf_part u_part_nw (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .part_id     (2'd0),
    .feed_valid  (feed_valid),
    .feed_kind   (feed_kind),
    .feed_addr   (feed_addr),
    .feed_data   (feed_data),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[0]),
    .mbist_start (bist_run),
    .mbist_done  (part_bist_done[0]),
    .mbist_fail  (part_bist_fail[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    ()
  );

  prf_part u_part_ne (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .part_id     (2'd1),
    .feed_valid  (feed_valid),
    .feed_kind   (feed_kind),
    .feed_addr   (feed_addr),
    .feed_data   (feed_data),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[1]),
    .mbist_start (bist_run),
    .mbist_done  (part_bist_done[1]),
    .mbist_fail  (part_bist_fail[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    ()
  );

  prf_part u_part_sw (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .part_id     (2'd2),
    .feed_valid  (feed_valid),
    .feed_kind   (feed_kind),
    .feed_addr   (feed_addr),
    .feed_data   (feed_data),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[2]),
    .mbist_start (bist_run),
    .mbist_done  (part_bist_done[2]),
    .mbist_fail  (part_bist_fail[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    ()
  );

  prf_part u_part_se (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .part_id     (2'd3),
    .feed_valid  (feed_valid),
    .feed_kind   (feed_kind),
    .feed_addr   (feed_addr),
    .feed_data   (feed_data),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[3]),
    .mbist_start (bist_run),
    .mbist_done  (part_bist_done[3]),
    .mbist_fail  (part_bist_fail[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // WAFER-MAP PIPELINE
  logic [255:0] wmap_middle;

  prf_wmap_stage u_wmap_south (
    .clk      (clk_core),
    .data_in  (wmap_in),
    .data_out (wmap_middle)
  );

  prf_wmap_stage u_wmap_north (
    .clk      (clk_core),
    .data_in  (wmap_middle),
    .data_out (wmap_out)
  );

  // SCAN
  assign scan_out = '0;

endmodule
