{
  "top": "forth_corr",
  "files": [
    "rtl/common/*.sv",
    "rtl/part/*.sv",
    "rtl/top/epoch_pkg.sv",
    "rtl/top/bump_jump.sv",
    "rtl/top/code_router.sv",
    "rtl/top/dump_output.sv",
    "rtl/top/epoch_front_end.sv",
    "rtl/top/epoch_processor.sv",
    "rtl/top/forth_corr.sv",
    "rtl/top/mbist_sequencer.sv",
    "rtl/top/nco_update_port.sv",
    "rtl/top/sample_buffer.sv",
    "rtl/top/tap_controller.sv",
    "rtl/top/top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "forth_corr_tb",
    "files": [
      "model/corr_model_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=epoch_latency",
      "+test=update_read+flush_meet",
      "+test=pullin+pullin_carrier",
      "+test=codeload+mbist_records",
      "+test=dump",
      "+test=ring+mbist_request",
      "+test=mbist+mbist_meet+mbist_abort",
      "+test=resets+reset_request",
      "+test=window",
      "+test=epochs+pullin_phase",
      "+test=startstop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/corr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "corr_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/forth_corr/config.mk",
    "sdc": [
      "constraints/forth_corr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
