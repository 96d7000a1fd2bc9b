# dupion_bre on the ASAP7 platform of OpenROAD-flow-scripts

export DESIGN_NAME = dupion_bre
export DESIGN_NICKNAME = dupion_bre
export PLATFORM = asap7

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export BUILD_DIR ?= $(REPO_DIR)/build
FLOW_DIR := $(REPO_DIR)/flow

# development runs share the machine
export NUM_CORES ?= 4

# libraries
# RVT gives the taps, ties, fillers and hold buffers. Synthesis mixes RVT and LVT freely.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
SRAM_MACROS = fakeram7_256x34 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file, so ours overrides it. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/$(DESIGN_NAME).v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(REPO_DIR)/constraints/$(DESIGN_NAME)_func.sdc

# floorplan
# The floorplan script derives the outline, macro places and pins from the synthesized netlist.
include $(BUILD_DIR)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(BUILD_DIR)/floorplan/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# Port budgets follow the built tree, so timing is repaired after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_CLK_ROUTING_LAYER = M4
