include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
export SLICE_SDC = $(SLICE_FLOW)/layout.sdc
export PRE_CTS_TCL = $(SLICE_ROOT)/flow/common/cts_setup.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(SLICE_CTS_TOOL_ARGS)
# the tree is routed on M4 and M5, so its wires are estimated on M5 and not by the platform's average clock wire
export CTS_CLOCK_WIRE_LAYER = M5

# bank macros on the register tree, so that they see the registers' latency
export CTS_HELD_MACRO_MASTER = $(BANK_RAM)
export CTS_HELD_MACRO_COUNT = 4
export SLICE_BANK_CLOCK_BUFFER = BUFx12_ASAP7_75t_L

# port registers against the mean arrival; scan_en is held by case analysis in the functional mode
export PORT_SKEW_CLOCKS = clk
export PORT_SKEW_LIMIT = 30
export PORT_SKEW_STATIC = ^scan_en$$

# repair margins in ps; the hold margin covers the few ps that flat timing of the top takes off a slice
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 12

# global and detailed routing
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/grt_report.tcl

# final report, every corner on the extracted parasitics
export POST_FINAL_REPORT_TCL = $(SLICE_FLOW)/final_report.tcl
