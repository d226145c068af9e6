{
  "top": "nakara_cir",
  "files": [
    "build/eco/src/rtl/cir_pkg.sv",
    "build/eco/src/rtl/cir_clock_gate.sv",
    "build/eco/src/rtl/cir_sync.sv",
    "build/eco/src/rtl/cir_reset_sync.sv",
    "build/eco/src/rtl/cir_sram_bank.sv",
    "build/eco/src/rtl/cir_input.sv",
    "build/eco/src/rtl/cir_nco.sv",
    "build/eco/src/rtl/cir_rotator_lane.sv",
    "build/eco/src/rtl/cir_permute.sv",
    "build/eco/src/rtl/cir_fold_bank.sv",
    "build/eco/src/rtl/cir_freq_loop.sv",
    "build/eco/src/rtl/cir_fold_path.sv",
    "build/eco/src/rtl/cir_unpermute.sv",
    "build/eco/src/rtl/cir_lag_row.sv",
    "build/eco/src/rtl/cir_clamp_detect.sv",
    "build/eco/src/rtl/cir_saturation_flag.sv",
    "build/eco/src/rtl/cir_correlator.sv",
    "build/eco/src/rtl/cir_peak.sv",
    "build/eco/src/rtl/cir_result_port.sv",
    "build/eco/src/rtl/cir_ring.sv",
    "build/eco/src/rtl/cir_config.sv",
    "build/eco/src/rtl/cir_control.sv",
    "build/eco/src/rtl/nakara_cir.sv"
  ],
  "inc": [
    "build/eco/src/rtl"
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
      "build/eco/src/tb/nakara_cir_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_rate",
      "+test=offsets",
      "+test=saturation",
      "+test=freq_loop",
      "+test=strobes,sweep_start",
      "+test=ring,ring_load_reset",
      "+test=clk_reset",
      "+test=flag_clamp",
      "+test=flag_full_scale",
      "+test=flag_resets",
      "+test=flag_long"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/nakara_model.py",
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
