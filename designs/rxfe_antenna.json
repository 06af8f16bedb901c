{
  "top": "rxfe_antenna",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/iq_input.sv",
    "rtl/nco_mixer.sv",
    "rtl/cic_decimator.sv",
    "rtl/polyphase_filterbank.sv",
    "rtl/lms_canceller.sv",
    "rtl/gsm_output.sv",
    "rtl/config_regs.sv",
    "rtl/grid_reorder.sv",
    "rtl/mbist_engine.sv",
    "rtl/rxfe_antenna.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rxfe_antenna_tb",
    "files": [
      "tb/rxfe_antenna_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=cfg",
      "+test=carrier",
      "+test=errors",
      "+test=framing",
      "+test=bist",
      "+test=reenable",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rxfe_antenna/config.mk",
    "sdc": [
      "constraints/rxfe_antenna_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iq_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}