{
  "top": "psb_top",
  "files": [
    "rtl/psb_pkg.sv",
    "rtl/lib/psb_sync.sv",
    "rtl/lib/psb_clock_gate.sv",
    "rtl/lib/psb_sram_256x128.sv",
    "rtl/lib/psb_sram_64x28.sv",
    "rtl/lib/psb_regfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "psb_tb",
    "files": ["tb/psb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/psb_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x28", "fakeregfile_128x64", "psb_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/psb_top.cfg.tcl", "sdc": ["constraints/psb_top.sdc"]},
  "goal": {"figure": "bench_push_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
