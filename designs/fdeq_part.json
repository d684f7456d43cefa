{
  "top": "fdeq_part",
  "files": ["rtl/common/fdeq_clock_gate.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fdeq_tb",
    "files": ["rtl/common/fdeq_reset_sync.sv", "rtl/common/fdeq_sync.sv", "rtl/top/*.sv", "tb/fdeq_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/*/*.hex"],
    "instance": "dut.partition[0].part",
    "plusargs": ["+test=workload", "+test=gaps", "+test=tap_idle", "+test=tap_traffic",
                 "+test=core_reset", "+test=fabric_reset", "+test=rotation", "+test=flags",
                 "+test=pair_gaps", "+test=tap_steps", "+test=reset_command",
                 "+test=error_timing"]
  },
  "spec": "doc/interface.rst",
  "model": "model/tracker.py",
  "macros": ["fakeram7_64x28", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fdeq_part/config.mk", "sdc": ["constraints/fdeq_part_flow.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
