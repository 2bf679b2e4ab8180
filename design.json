{
  "top": "tillite_mvr",
  "files": [
    "rtl/mvr_sync.sv",
    "rtl/mvr_reset_sync.sv",
    "rtl/mvr_clock_gate.sv",
    "rtl/mvr_sram_window.sv",
    "rtl/mvr_sram_vector.sv",
    "rtl/mvr_window_bank.sv",
    "rtl/mvr_window_loader.sv",
    "rtl/mvr_candidate_fetch.sv",
    "rtl/mvr_lane_array.sv",
    "rtl/mvr_select_median.sv",
    "rtl/mvr_verify_pack.sv",
    "rtl/mvr_regfile.sv",
    "rtl/mvr_axil_slave.sv",
    "rtl/mvr_ctrl_cdc.sv",
    "rtl/tillite_mvr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "aclk",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tillite_mvr_tb",
    "files": [
      "tb/tillite_mvr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=vectors",
      "+test=stalls +seed=3",
      "+test=enable_row",
      "+test=core_reset +where=strip",
      "+test=core_reset +where=row",
      "+test=core_reset +where=frame",
      "+test=core_reset +where=parity",
      "+test=control_reset +aclk_phase_ns=5.3",
      "+test=axi_sweep",
      "+test=registers +aclk_phase_ns=2.9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mvr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
