SRU_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SRU_ROOT := $(abspath $(SRU_FLOW)/..)

export DESIGN_NAME = sru
export DESIGN_NICKNAME = sru
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(SRU_ROOT)/build/sru/synth.v
export SDC_FILE = $(SRU_ROOT)/constraints/sru_func.sdc
export SRU_FUNC_SDC = $(SDC_FILE)

# libraries
# Slow and fast corners both carry the SRAM view, which exists for the
# typical corner only and is derated in the constraints.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
SRU_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(SRU_SRAM_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRU_SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRU_SRAM_LIB)

# floorplan
include $(SRU_FLOW)/outline.mk
export MACRO_PLACEMENT_TCL = $(SRU_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(SRU_FLOW)/scan_swap.tcl
export TAPCELL_TCL = $(SRU_FLOW)/tapcell.tcl
export FOOTPRINT_TCL = $(SRU_FLOW)/pins.tcl
export PDN_TCL = $(SRU_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(SRU_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(SRU_FLOW)/place_repair.tcl

# clock tree
# The trunk hook writes CTS_ARGS itself, with the tap and gated nets that
# the tree builder grows local trees on.
export PRE_CTS_TCL = $(SRU_FLOW)/clock_tree.tcl
export SRU_CTS_ARGS ?=
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SRU_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(SRU_FLOW)/global_route.tcl

# reports
export PRE_FINAL_REPORT_TCL = $(SRU_FLOW)/final_report.tcl
