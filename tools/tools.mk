ifndef TOOLS_MK
TOOLS_MK = 1

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck
PYTHON ?= python3

# synthesis of one block, from the SYNTH_* variables in the recipe's environment
SYNTH_BLOCK = $(SYNTH_EXE) tools/synth.tcl

# place and route, run by OpenROAD-flow-scripts
OPENROAD_EXE = $(PNR_EXE)

# the router's tree builder spends skew on data paths unless a limit bounds it, and the slice's port registers
# must stay within 30 ps of the mean arrival; the limit covers the tree's own skew and a reserve for routing
SLICE_CTS_TOOL_ARGS = -max_skew 25
export SLICE_CTS_TOOL_ARGS

# layout netlist against the RTL: reference, job and proof in one call
EQUIV_BLOCK = $(PYTHON) tools/equiv.py --synth $(SYNTH_EXE) --equiv $(EQUIV_EXE)

# commands that come with the machine and from no package
MACHINE_TOOLS = gatesyn laypnr eqcheck poppy

endif
