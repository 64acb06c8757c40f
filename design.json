{
  "top": "eelpout_iqc",
  "files": ["rtl/eelpout_iqc.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_cfg", "period_ns": 16.666, "target_ns": 16.666},
    {"port": "scan_clk0", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "scan_clk1", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "scan_clk2", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "scan_clk3", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/eelpout_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_max_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
