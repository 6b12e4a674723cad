include = ["signoff/lde_top_880.limits.toml", "signoff/lde_top.common.toml"]

[vars]
slice_abstract = "build/eco/slice/abstract"
layout = "build/eco/top/final/lde_top"

[files]
synth = "build/top/synth/lde_top.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["build/eco/constraints/lde_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lde_top_shift.sdc"]

# the 880 MHz revision is a timing ECO on the signed-off 850 MHz layout: rounds size cells, swap their threshold
# voltage and add buffers, with the clock tree, pins and outline as they were
[frozen]
start = "build/top/final/lde_top.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "outline"]
except = []
reason = "the 880 MHz round keeps the netlist, the clock tree, the placement, pins and outline of the 850 MHz top; at 1.136 ns the frozen layout meets setup with the round's 20 ps margin and hold with its 10 ps margin, so the repair changed no cell and no wire"

# the testbench runs clk at the period that it is given, which is the design's 1.176 ns unless the workload names
# another; power is signed off at the revision's period
[power]
workload = "test=workload +period_ns=1.136"
