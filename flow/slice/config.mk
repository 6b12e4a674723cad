SLICE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SLICE_ROOT := $(abspath $(SLICE_FLOW)/../..)
export SLICE_ROOT SLICE_FLOW
include $(SLICE_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = lde_slice
export DESIGN_NICKNAME = lde_slice
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_RAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_RAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_RAM_LIB)
export ADDITIONAL_LIBS = $(BANK_RAM_LIB)
export ADDITIONAL_LEFS = $(BANK_RAM_LEF)
export BANK_RAM

# synthesis
export SYNTH_NETLIST_FILES = $(SLICE_ROOT)/build/slice/synth/lde_slice.v
export SDC_FILE = $(SLICE_FLOW)/layout.sdc
export SLICE_SDC_FUNC = $(SLICE_ROOT)/constraints/lde_slice_func.sdc
export POST_SYNTH_TCL = $(SLICE_ROOT)/flow/common/check_constraints.tcl

# floorplan
# the width is a multiple of 0.432 um, on the sites and M5 tracks, and the height of 2.16 um, on the rows and M4 tracks
export DIE_AREA = 0 0 180.792 127.44
export CORE_AREA = 1.08 1.08 179.712 126.36
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl

# bank macros, found by master and instance path
export BANK_BITMAP_EVEN = g_bank*0*.u_bank.u_bitmap_ram.*
export BANK_STAMP_EVEN = g_bank*0*.u_bank.u_stamp_ram.*
export BANK_BITMAP_ODD = g_bank*1*.u_bank.u_bitmap_ram.*
export BANK_STAMP_ODD = g_bank*1*.u_bank.u_stamp_ram.*
export BANK_CHANNEL = 12
export BANK_HALO = 2
export MACRO_PLACE_HALO = $(BANK_HALO) $(BANK_HALO)
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_ROOT)/flow/common/check_macros.tcl

# taps and supply
export TAP_DISTANCE = 20
export TAP_ROW_MIN_WIDTH = 14
export TAPCELL_TCL = $(SLICE_FLOW)/taps.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_ROOT)/flow/common/check_supply.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement
# the cells fill about a third of the free core and are spread over all of it, which leaves the router room
export PLACE_DENSITY = 0.35
export SCAN_CHAINS = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_SYNC_FIRST_STAGE = *u_sync*.meta*
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(SLICE_FLOW)/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/check_placed.tcl
