{
  "top": "jargeau_pwm",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.3982, "target_ns": 7.3982},
    {"port": "clk_cfg", "period_ns": 14.7964, "target_ns": 14.7964},
    {"port": "clk_rail", "period_ns": 162.7604, "target_ns": 162.7604}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_rail_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "jargeau_pwm_tb", "files": ["tb/jargeau_pwm_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/jp_model/chain.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/jargeau_pwm.sdc"]},
  "goal": {"figure": "bench_max_cycles_per_update", "claimed": 4},
  "lineage": {"kind": "own", "documents": ["Low-Power and High-Efficiency Class-D Audio Amplifier Using Composite Interpolation Filter for Digital Modulators"]}
}
