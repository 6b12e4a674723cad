{
  "top": "lde_top",
  "files": ["rtl/lde_pkg.sv", "rtl/lib/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "lde_tb",
    "files": ["tb/lde_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=pair", "+test=latency", "+test=rescan", "+test=loss", "+test=backpressure", "+test=hazards", "+test=mixed", "+test=resets", "+test=deadline", "+test=registers", "+test=reset_pulse"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ref/lde_ref.py",
  "macros": ["fakeram7_2048x39", "fakeram_256x128", "lde_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/lde_top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
