{
  "top": "lde_slice",
  "files": ["rtl/lde_pkg.sv", "rtl/lib/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lde_tb",
    "files": ["rtl/top/*.sv", "tb/lde_tb.sv"],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=pair", "+test=latency", "+test=rescan", "+test=loss", "+test=backpressure", "+test=hazards", "+test=mixed", "+test=resets", "+test=registers", "+test=deadline", "+test=reset_pulse"]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/lde_slice_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
