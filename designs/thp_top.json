{
  "top": "thp_top",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "jtag_tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "jtag_trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "thp_tb",
    "files": ["tb/thp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/thp_model.py",
  "macros": ["fakeram7_128x64", "fakeregfile_32x46", "fakeregfile_64x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/thp_top.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
