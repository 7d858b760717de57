{
  "top": "mts_sorter",
  "files": [
    "rtl/mts_pkg.sv",
    "rtl/mts_*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_test", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mts_tb",
    "files": ["model/mts_model_pkg.sv", "tb/mts_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +seed=1"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mts_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/mts_sorter.func.sdc", "constraints/mts_sorter.shift.sdc"]
  },
  "goal": {"figure": "bench_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
