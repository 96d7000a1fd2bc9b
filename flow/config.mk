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
# RVT gives the taps, ties, fillers and hold buffers. Synthesis mixes RVT and LVT freely. SLVT is
# loaded for setup repair alone (flow/setup_repair.tcl), and barred everywhere else.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
SRAM_MACROS = fakeram7_256x34 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file, so ours overrides it. DFFHQx4 has no scan twin.
# The platform's *xp* pattern also bars the hold-delay cells; flow/hold_repair.tcl frees them for
# hold repair alone.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
# The repair's threshold-voltage swap takes cells that the list bars: in run r35 the floorplan's setup
# repair swapped 13,815 cells and put 6,886 SLVT cells into the netlist before placement. Vt swaps are
# therefore off in every repair but the setup repair after the tree (flow/setup_repair.tcl).
export SKIP_VT_SWAP = 1
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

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
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_gpl.tcl
# the part's spare plan as Tcl lists, written by the Makefile from flow/spares_PART.json
export SPARE_PLAN_TCL = $(BUILD_DIR)/place/spare_plan.tcl
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# The specification's clocking section derives these: RVT buffers from x12 to x24, leaf clusters of
# at most 40 registers within 40 um, the builder's skew held to 30 ps so that routing stays within
# the 47 ps target.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
# SLVT for setup repair (flow/setup_repair.tcl)
export SETUP_SLVT ?= 1
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_R \
	-buf_list {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} \
	-sink_clustering_size 40 -sink_clustering_max_diameter 40 -max_skew 30 -apply_ndr none
# Port budgets follow the built tree, so timing is repaired after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
# the flow's estimate against sign-off's extraction at the fast corner, measured in run r08
export HOLD_SLACK_MARGIN = 12
# Long paths through chains of wire-length buffers lost 33 ps or more between the global-route
# estimate and sign-off's extraction in run r18 (the correlator's pair_q to symbols_q, +21 ps or
# better at global route, -11.8 ps at sign-off), so setup is repaired to 40 ps at SS.
export SETUP_SLACK_MARGIN = 40

# routing
export MIN_CLK_ROUTING_LAYER = M4
# The repairs after global routing run in flow/post_grt.tcl, so that hold can use the delay cells.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
