{
  "top": "nakara_cir",
  "files": [
    "rtl/cir_pkg.sv",
    "rtl/cir_clock_gate.sv",
    "rtl/cir_sync.sv",
    "rtl/cir_reset_sync.sv",
    "rtl/cir_sram_bank.sv",
    "rtl/cir_input.sv",
    "rtl/cir_nco.sv",
    "rtl/cir_rotator_lane.sv",
    "rtl/cir_permute.sv",
    "rtl/cir_fold_bank.sv",
    "rtl/cir_freq_loop.sv",
    "rtl/cir_fold_path.sv",
    "rtl/cir_unpermute.sv",
    "rtl/cir_lag_row.sv",
    "rtl/cir_correlator.sv",
    "rtl/cir_peak.sv",
    "rtl/cir_result_port.sv",
    "rtl/cir_ring.sv",
    "rtl/cir_config.sv",
    "rtl/cir_control.sv",
    "rtl/nakara_cir.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.011,
      "target_ns": 7.011
    },
    {
      "port": "ring_clk",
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
    }
  ],
  "bench": {
    "top": "nakara_cir_tb",
    "files": [
      "tb/nakara_cir_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_rate",
      "+test=offsets",
      "+test=saturation",
      "+test=freq_loop",
      "+test=strobes",
      "+test=ring",
      "+test=clk_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nakara_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nakara_cir.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
