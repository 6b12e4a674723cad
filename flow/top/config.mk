TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
export TOP_ROOT TOP_FLOW
include $(TOP_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = lde_top
export DESIGN_NICKNAME = lde_top
export PLATFORM = asap7

# libraries
# the context macros have a typical view only, which stands in at both corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export CONTEXT_RAM = fakeram7_2048x39
export CONTEXT_RAM_LEF = $(ASAP7_DIR)/lef/$(CONTEXT_RAM).lef
export CONTEXT_RAM_LIB = $(ASAP7_LIB_DIR)/$(CONTEXT_RAM).lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CONTEXT_RAM_LIB) $(TOP_SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CONTEXT_RAM_LIB) $(TOP_SLICE_LIB_FAST)
export ADDITIONAL_LIBS = $(CONTEXT_RAM_LIB) $(TOP_SLICE_LIB_SLOW)
export ADDITIONAL_LEFS = $(CONTEXT_RAM_LEF) $(TOP_SLICE_LEF)
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)

# synthesis
export SYNTH_NETLIST_FILES = $(TOP_ROOT)/build/top/synth/lde_top.v
export SDC_FILE = $(TOP_FLOW)/layout.sdc
export TOP_SDC_FUNC = $(TOP_ROOT)/constraints/lde_top_func.sdc
export POST_SYNTH_TCL = $(TOP_ROOT)/flow/common/check_constraints.tcl

# floorplan
# two slice widths and a channel of 9.936 um across, on the site and M5 grids; two slice heights and a spine of 181.44 um
# up, which holds the context macros upright
export DIE_AREA = 0 0 371.52 436.32
export CORE_AREA = 0 0 371.52 436.32
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export TOP_SLICE_CHANNEL = 10
export TOP_CONTEXT_CHANNEL = 30
export TOP_MAC_PIN_PITCH = 0.192
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(TOP_ROOT)/flow/common/check_macros.tcl

# taps and supply
# rows shorter than the minimum width get no taps, which removes those in the channels between slices
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAP_DISTANCE = 25
export TAP_ROW_MIN_WIDTH = 14
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_ROOT)/flow/common/check_supply.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# scan
# five chains on clk and one on hclk, in the order of scan_in and scan_out
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export TOP_SCAN_CHAINS = clk clk clk clk clk hclk
export TOP_SCAN_EXCLUDE = *.meta?_DFF*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export TOP_MAC_WEST = u_mac_pipe.mac_stage1_*
export TOP_MAC_EAST = u_mac_pipe.mac_stage2_*
export TOP_MAC_FENCE = 12
export PLACE_DENSITY = 0.50
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/placed.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# clock tree
# the tree comes from the north clock pin down the channel between the north slices, so its first cells stand at the
# channel's mouth in the spine; the slices count with the insertion delay that their timing views give
export PRE_CTS_TCL = $(TOP_ROOT)/flow/common/cts_setup.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(TOP_CTS_TOOL_ARGS)
export CTS_HELD_MACRO_MASTER = $(CONTEXT_RAM)
export CTS_HELD_MACRO_COUNT = 2

# port registers against the mean arrival of their clock; test, reset and time base ports are static or asynchronous
export PORT_SKEW_CLOCKS = clk hclk
export PORT_SKEW_LIMIT = 30
export PORT_SKEW_STATIC = ^(scan_|test_mode$$|rst_n$$|hresetn$$|time_gray)

# repair after the tree
# port budgets follow the tree, so timing is repaired only once the constraints have been read against it
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_LAYOUT = $(TOP_FLOW)/layout.sdc
export HOLD_SLACK_MARGIN = 15
# inputs that the design leaves unread: htrans[0] and the write data above the widest register
export TOP_UNREAD_INPUTS = ahb_htrans[0] $(foreach bit,15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31,ahb_hwdata[$(bit)])
export SETUP_SLACK_MARGIN = 0

# finishing
# the context macros ship no layout, so they stay empty cells of the GDS
export GDS_ALLOW_EMPTY = fakeram.*
