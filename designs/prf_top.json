{
  "top": "prf_top",
  "files": [
    "rtl/prf_pkg.sv",
    "rtl/prf_part.sv",
    "rtl/prf_reset_sync.sv",
    "rtl/prf_clock_gate.sv",
    "rtl/prf_feed_decode.sv",
    "rtl/prf_transform.sv",
    "rtl/prf_bank_store.sv",
    "rtl/prf_sram_512x32.sv",
    "rtl/prf_mbist.sv",
    "rtl/prf_parity_swap.sv",
    "rtl/prf_interpolate.sv",
    "rtl/prf_score.sv",
    "rtl/prf_mac_array.sv",
    "rtl/prf_result_stream.sv",
    "rtl/prf_top.sv",
    "rtl/prf_sync.sv",
    "rtl/prf_ahb_slave.sv",
    "rtl/prf_bridge_core.sv",
    "rtl/prf_core_regs.sv",
    "rtl/prf_grad_rx.sv",
    "rtl/prf_job.sv",
    "rtl/prf_template_store.sv",
    "rtl/prf_sram_512x64.sv",
    "rtl/prf_cand_table.sv",
    "rtl/prf_sram_256x64.sv",
    "rtl/prf_cand_update.sv",
    "rtl/prf_pose_trig.sv",
    "rtl/prf_copy_reg.sv",
    "rtl/prf_solver.sv",
    "rtl/prf_divider.sv",
    "rtl/prf_feed_mux.sv",
    "rtl/prf_pass_ctrl.sv",
    "rtl/prf_rank.sv",
    "rtl/prf_result_buffer.sv",
    "rtl/prf_wmap_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_ahb",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prf_tb",
    "files": [
      "tb/prf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=mbist",
      "+test=resets",
      "+test=cases",
      "+test=modes",
      "+test=link",
      "+test=format",
      "+test=partition",
      "+test=reset_orders",
      "+test=scan +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/prf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "prf_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/prf_top.mk",
    "sdc": [
      "constraints/prf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
