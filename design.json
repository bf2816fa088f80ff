{
  "top": "home_buffer",
  "files": [
    "rtl/hb_pkg.sv",
    "rtl/hb_sync.sv",
    "rtl/hb_reset_sync.sv",
    "rtl/hb_clock_gate.sv",
    "rtl/hb_sram_256x128.sv",
    "rtl/hb_sram_256x64.sv",
    "rtl/home_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "clk_net", "period_ns": 0.8, "target_ns": 0.8}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_net_n", "active": "low", "sync": false}],
  "bench": {
    "top": "home_buffer_tb",
    "files": ["tb/home_buffer_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cycle_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_terms_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
