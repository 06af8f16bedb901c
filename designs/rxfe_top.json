{
  "top": "rxfe_top",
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
    "rtl/rxfe_antenna.sv",
    "rtl/lte_interleave.sv",
    "rtl/gsm_fifo.sv",
    "rtl/gsm_power.sv",
    "rtl/gsm_merge.sv",
    "rtl/apb_slave.sv",
    "rtl/control_regs.sv",
    "rtl/tap_user_register.sv",
    "rtl/mbist_controller.sv",
    "rtl/reset_pipeline.sv",
    "rtl/rxfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfe_top_tb",
    "files": [
      "tb/rxfe_top_tb.sv"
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
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_tap",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2",
      "+test=bist +sram_stuck=u_ant1.u_odd_sram:63:37:1",
      "+test=backpressure",
      "+test=misalign",
      "+test=midtraffic",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "rxfe_antenna"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rxfe_top/config.mk",
    "sdc": [
      "constraints/rxfe_top_func.sdc"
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