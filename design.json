{
  "top": "napoli_dsc",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.4, "target_ns": 8.4},
    {"port": "clk_link", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "jtag_tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false},
    {"port": "jtag_trst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/README.rst",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/napoli_dsc/config.mk", "sdc": ["constraints/napoli_dsc/func.sdc"]},
  "goal": {"figure": "bench_mpix_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
