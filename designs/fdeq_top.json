{
  "top": "fdeq_top",
  "files": ["rtl/common/*.sv", "rtl/part/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "fdeq_tb",
    "files": ["tb/fdeq_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/*/*.hex"],
    "plusargs": ["+test=workload", "+test=gaps", "+test=tap_idle", "+test=tap_traffic",
                 "+test=core_reset", "+test=fabric_reset", "+test=rotation", "+test=flags",
                 "+test=pair_gaps", "+test=tap_steps", "+test=reset_command",
                 "+test=error_timing"]
  },
  "spec": "doc/interface.rst",
  "model": "model/tracker.py",
  "macros": ["fdeq_part", "fakeram7_64x28", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fdeq_top/config.mk", "sdc": ["constraints/fdeq_top_flow.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
