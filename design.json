{
  "top": "galley_frc",
  "files": ["rtl/galley_pkg.sv", "rtl/reset_sync.sv", "rtl/sram_1p_256x64.sv", "rtl/sram_2p_512x32.sv", "rtl/galley_frc.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low"},
    {"port": "trst_n", "active": "low"}
  ],
  "bench": {"top": "galley_frc_tb", "files": [], "inc": [], "data": [], "seconds": 40, "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/galley_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/galley_frc/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
