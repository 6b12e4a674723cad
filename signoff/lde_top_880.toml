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
except = ["_22900_", "_22912_", "_23027_", "_26995_", "_27417_", "rebuffer6608", "rebuffer6611", "remap8468", "remap8481", "load_slew17937", "load_slew17943", "hold19816"]
reason = "the 880 MHz round keeps the netlist's function, the clock tree, pins and outline of the 850 MHz top and the placement of every cell but the twelve listed; at 1.136 ns the frozen layout missed setup by 0.28 ps at the slow corner, and the round resized thirty cells (eleven of them only to the low threshold voltage) and added none; legalisation moved the twelve listed resized cells that no longer fitted their sites, by up to 1.2 um, and every other cell stayed locked"

# the testbench runs clk at the period that it is given, which is the design's 1.176 ns unless the workload names
# another; power is signed off at the revision's period
[power]
workload = "test=workload +period_ns=1.136"
