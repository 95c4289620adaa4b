{
  "top": "butare_ps",
  "files": [
    "rtl/butare_pkg.sv",
    "rtl/bist_stage.sv",
    "rtl/butare_ps.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/code_unit.sv",
    "rtl/coherent_acc.sv",
    "rtl/delay_profile.sv",
    "rtl/matched_filter.sv",
    "rtl/mbist.sv",
    "rtl/peak_detector.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_window.sv",
    "rtl/segment_generator.sv",
    "rtl/squarer.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/sync_2ff.sv",
    "rtl/tdr.sv",
    "rtl/test_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "reg_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 20
    },
    {
      "port": "tdr_tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tdr_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "butare_ps_tb",
    "files": [
      "tb/butare_ps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=ready",
      "+test=gaps",
      "+test=regreset",
      "+test=boundary",
      "+test=dwell",
      "+test=resets",
      "+test=bist",
      "+test=frame",
      "+test=user_ctrl",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/butare_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
