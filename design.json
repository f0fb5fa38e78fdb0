{
  "top": "olr",
  "files": [
    "rtl/olr_pkg.sv",
    "rtl/olr_sync.sv",
    "rtl/olr_reset_sync.sv",
    "rtl/olr_clock_gate.sv",
    "rtl/olr_clock_mux.sv",
    "rtl/olr_occ.sv",
    "rtl/olr_clk_test_mux.sv",
    "rtl/olr_sram_1p.sv",
    "rtl/olr_sram_2p.sv",
    "rtl/olr_frontend.sv",
    "rtl/olr_sample_fifo.sv",
    "rtl/olr_ring_node.sv",
    "rtl/olr_regs.sv",
    "rtl/olr_context.sv",
    "rtl/olr_nco.sv",
    "rtl/olr_mixer.sv",
    "rtl/olr_resampler.sv",
    "rtl/olr_decim32.sv",
    "rtl/olr_fft.sv",
    "rtl/olr_estimator.sv",
    "rtl/olr_recorder.sv",
    "rtl/olr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_smp",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_shift",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olr_tb",
    "files": [
      "tb/olr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=ring",
      "+test=stall",
      "+test=epoch_window",
      "+test=resample",
      "+test=bitexact",
      "+test=reset4",
      "+test=logfull",
      "+test=logwait",
      "+test=gapstall",
      "+test=residual"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/olr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/olr_func.sdc"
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
