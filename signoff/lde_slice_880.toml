include = ["signoff/lde_slice_880.limits.toml", "signoff/lde_slice.common.toml"]

[vars]
layout = "build/eco/slice/final/lde_slice"

[files]
synth = "build/slice/synth/lde_slice.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["build/eco/constraints/lde_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lde_slice_shift.sdc"]

# the 880 MHz revision is a timing ECO on the signed-off 850 MHz layout: rounds size cells, swap their threshold
# voltage and add buffers, with the clock tree, pins and outline as they were
[frozen]
start = "build/slice/final/lde_slice.def"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
reason = "the 880 MHz round keeps the netlist's function, the clock tree, pins and outline of the 850 MHz slice; it resized four cells (one of them only to the low threshold voltage) and added none, and every other cell stayed locked; placement is not held, because a resized cell that no longer fits its site is moved by legalisation, as one cell was in this round (0.32 um)"

# the testbench runs clk at the period that it is given, which is the design's 1.176 ns unless the workload names
# another; power is signed off at the revision's period
[power]
workload = "test=workload +period_ns=1.136"
