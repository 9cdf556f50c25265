{
  "top": "pbx",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888888, "target_ns": 0.888888},
    {"port": "ring_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "pbx_tb", "files": ["tb/pbx_tb.sv"], "inc": [], "data": [], "seconds": 40, "plusargs": ["+test=workload"], "timescale": "1ns/1ps"},
  "spec": "doc/specification.rst",
  "model": "model/pbx_ref.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pbx_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
