{
  "top": "nakara_cir",
  "files": [],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 7.011, "target_ns": 7.011},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nakara_cir_tb",
    "files": ["tb/nakara_cir_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/nakara_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/nakara_cir.sdc"]},
  "goal": {"figure": "bench_sweep_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
