# dupion_bre: synthesis, layout, equivalence, views and sign-off

TOP := dupion_bre
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
EQUIV_WALL_S ?= 1800
PYTHON ?= python3

# threshold-voltage flavours for synthesis; the specification caps SLVT at 25% of cells
SYNTH_VT ?= LVT RVT

# Two parts share the RTL. The three-lane block (PART=base, design.json) has one layout that signs
# off at 941 ps and as the 1200 MHz grade at 833 ps, so synthesis and the flow build it at 833 ps.
# The four-lane derivative (PART=l4, designs/dupion_bre_l4.json) has its own netlist, outline and
# layout in build/l4, built and signed off at 941 ps. CLK_PERIOD (ps) feeds the constraints and the
# own reports that depend on the period.
PART ?= base
ifeq ($(PART),base)
DESIGN_JSON := design.json
BUILD ?= build
PART_PERIOD := 833
SIGNOFF_LEVELS := $(TOP)_1200 $(TOP)
SDC_VIEW_PERIODS := 941 833
else ifeq ($(PART),l4)
DESIGN_JSON := designs/$(TOP)_l4.json
BUILD ?= build/l4
PART_PERIOD := 941
SIGNOFF_LEVELS := $(TOP)_l4
SDC_VIEW_PERIODS := 941
else
$(error PART is base or l4, not $(PART))
endif
# the part's period, unless the command line gives another (the environment's is the parent make's)
ifneq ($(origin CLK_PERIOD),command line)
CLK_PERIOD := $(PART_PERIOD)
endif
export CLK_PERIOD

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD_ABS := $(abspath $(BUILD))
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
FLOW_WORK := $(BUILD_ABS)/flow
RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
PLACE_DIR := $(BUILD)/place
FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views
EQUIV_DIR := $(BUILD)/equiv
EARLY_DIR := $(BUILD)/early

FUNC_SDC := constraints/$(TOP)_func.sdc
# the part's spare modules (scripts/spare_plan.py)
SPARE_PLAN := flow/spares_$(PART).json
SHIFT_SDC := constraints/$(TOP)_shift.sdc
# the flow's settings: the block's, and the derivative's own on top of them
ifeq ($(PART),l4)
FLOW_CONFIG ?= flow/config_l4.mk
else
FLOW_CONFIG ?= flow/config.mk
endif
FLOW_SETTINGS = $(sort flow/config.mk $(FLOW_CONFIG))
# the scripts that each layout stage runs; reports and pictures stay out, so that they never rebuild a stage
FLOORPLAN_SCRIPTS = flow/floorplan.py flow/pdn.tcl flow/scan_swap.tcl
GPLACE_SCRIPTS = flow/post_gpl.tcl flow/port_registers.tcl flow/scan_stitch.tcl flow/spares.tcl scripts/spare_plan.py
CTS_SCRIPTS = flow/cts.tcl flow/post_cts.tcl flow/clock_root.tcl flow/sram_clock.tcl flow/scan_reorder.tcl flow/hold_repair.tcl \
	flow/setup_repair.tcl
ROUTE_SCRIPTS = flow/post_grt.tcl flow/hold_repair.tcl flow/setup_repair.tcl
SIGNOFF_CONFIGS := $(foreach level,$(SIGNOFF_LEVELS),signoff/$(level).toml)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

FLOW_RUN = $(layout_tool_found)$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(FLOW_WORK) BUILD_DIR=$(BUILD_ABS) NUM_CORES=$(THREADS)

# RTL sources in the order of the part's design file, unless RTL_FILES names them, and its macro
# definitions (NAME=VALUE). Synthesis and the equivalence reference read the same copy, taken when
# synthesis starts; the file list carries the definitions as +define+ lines.
RTL_LIST := $(SYNTH_DIR)/rtl.f
ifdef RTL_FILES
RTL_SOURCES := $(RTL_FILES)
else
RTL_SOURCES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
endif
design_defines = $(PYTHON) -c 'import json, sys; defines = json.load(open(sys.argv[1])).get("defines") or {}; \
	print(" ".join(f"{name}={value}" for name, value in defines.items()))'
RTL_DEFINES := $(shell $(design_defines) $(DESIGN_JSON))
# +define+ lines of a file list: $(call define_lines,DEFINES)
define_lines = $(if $(strip $(1)),printf '+define+%s\n' $(1);,)

# LEFs for the floorplan script: technology, both cell flavours, macros
FLOORPLAN_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(foreach macro,fakeram7_256x34 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

# every cell flavour's LEF: setup repair takes SLVT cells (flow/setup_repair.tcl)
CELL_LEFS := $(FLOORPLAN_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Liberty for the equivalence check: the cells' functions and the macros' pins
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(foreach macro,fakeram7_256x34 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# inputs of each stage, by content
synth_INPUTS = $(RTL_SOURCES) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
synth_SETTINGS = $(SYNTH_VT) $(RTL_DEFINES)
floorplan_INPUTS = $(SYNTH_DIR)/$(TOP).v $(FUNC_SDC) $(FLOW_SETTINGS) $(FLOORPLAN_SCRIPTS) tools/tools.mk
floorplan_SETTINGS = $(PART)
gplace_INPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(FLOW_SETTINGS) $(GPLACE_SCRIPTS) $(SPARE_PLAN)
place_INPUTS = $(RESULTS)/3_3_place_gp.odb $(FLOW_SETTINGS)
cts_INPUTS = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(FUNC_SDC) $(FLOW_SETTINGS) $(CTS_SCRIPTS)
route_INPUTS = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(FLOW_SETTINGS) $(ROUTE_SCRIPTS)
route_eco_INPUTS = $(RESULTS)/5_4_routed.odb $(RESULTS)/5_route.sdc $(FUNC_SDC) $(FLOW_SETTINGS) flow/route_eco.tcl \
	flow/final_extract.tcl flow/hold_repair.tcl tools/route_eco_repair.tcl tools/tools.mk
route_eco_SETTINGS = $(ROUTE_ECO_MARGIN)
final_INPUTS = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FLOW_SETTINGS) flow/final_extract.tcl
views_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SETTINGS) flow/sdc_view.tcl \
	$(FINAL_DIR)/$(TOP).def \
	$(SIGNOFF_OUT)/parasitics/SS.spef
ci_INPUTS = $(RESULTS)/3_3_place_gp.odb $(FUNC_SDC) flow/ci_checks.tcl scripts/check_floorplan.py $(FLOW_SETTINGS)
equiv_INPUTS = $(RTL_LIST) $(PLACE_DIR)/placed.v $(SYNTH_DIR)/$(TOP).v tools/tools.mk
early_INPUTS = $(PLACE_DIR)/placed.def $(FUNC_SDC) $(SHIFT_SDC) $(wildcard signoff/*.toml) $(RTL_SOURCES) $(DESIGN_JSON)

# outputs of each stage; a missing one runs the stage again
synth_OUTPUTS = $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/stages/ladder.txt
floorplan_OUTPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.odb.def
gplace_OUTPUTS = $(RESULTS)/3_3_place_gp.odb $(PLACE_DIR)/placed.def $(PLACE_DIR)/placed.v $(PLACE_DIR)/spares.txt
place_OUTPUTS = $(RESULTS)/3_place.odb
cts_OUTPUTS = $(RESULTS)/4_cts.odb
route_OUTPUTS = $(RESULTS)/5_4_routed.odb
route_eco_OUTPUTS = $(RESULTS)/5_route.odb
final_OUTPUTS = $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).spef
views_OUTPUTS = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib \
	$(VIEWS_DIR)/$(TOP)_typical.lib

.PHONY: synth floorplan gplace place cts route route-eco final views ci-flow equiv early signoff clean ci \
	rtl-equiv \
	check-llr check-fetch check-slvt check-reset-x check-scan-flush test-checks test-model drop picture \
	bus-slack gate-enable-slack check-port-skew check-llr-span hold-classes hold-margin check-views release clock-report check-clock-tree \
	trace-compare gate-duty gate-estimate sat-same-cycle clock-pairs hold-pairs setup-paths extraction-compare unit-sizes \
	ci-l4-early spare-plan check-spares spare-power spare-reach spare-tables spare-patch spare-fit

FORCE:

# Stages run again when the contents of their inputs change, never by a file's date. A stage's
# .want file holds the digest of its inputs and is rewritten only when that digest changes, or
# when an output of the stage is missing. Its .done file is made after the stage passes.
$(STAMPS)/%.want: FORCE
	@mkdir -p $(@D)
	@missing=0; for file in $($*_INPUTS); do [ -f "$$file" ] || { echo "$*: missing input $$file"; missing=1; }; done; \
	  [ $$missing = 0 ]
	@for file in $($*_OUTPUTS); do [ -f "$$file" ] || rm -f $@; done
	@{ sha256sum $($*_INPUTS) | sed 's|$(BUILD_ABS)/||; s|$(BUILD)/||'; echo "$(THREADS) $(CLK_PERIOD) $($*_SETTINGS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
synth: $(STAMPS)/synth.done

$(STAMPS)/synth.done: $(STAMPS)/synth.want
	@[ -n "$(RTL_SOURCES)" ] || { echo "synth: no RTL sources (design.json)"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp --parents $(RTL_SOURCES) $(SYNTH_DIR)/rtl/
	{ $(call define_lines,$(RTL_DEFINES)) printf '$(abspath $(SYNTH_DIR))/rtl/%s\n' $(RTL_SOURCES); } > $(RTL_LIST)
	$(call synthesize,$(SYNTH_DIR),$(RTL_LIST),$(FUNC_SDC)) || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	$(call synthesis_summary,$(SYNTH_DIR))
	cat $(SYNTH_DIR)/summary.txt
	touch $@

# floorplan: netlist into the flow, outline, macros, taps, grid and scan flops
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.want: $(STAMPS)/synth.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.want
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_DIR)/$(TOP).v --lef $(FLOORPLAN_LEFS) --build $(BUILD)/floorplan --part $(PART)
	$(FLOW_RUN) do-yosys do-1_synth
	$(FLOW_RUN) do-floorplan
	$(FLOW_RUN) 2_floorplan.odb.def
	touch $@

# global placement, with the scan chains stitched
gplace: $(STAMPS)/gplace.done

$(STAMPS)/gplace.want: $(STAMPS)/floorplan.done
$(STAMPS)/gplace.done: $(STAMPS)/gplace.want
	mkdir -p $(PLACE_DIR)
	$(PYTHON) scripts/spare_plan.py tcl $(SPARE_PLAN) > $(PLACE_DIR)/spare_plan.tcl
	$(FLOW_RUN) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(FLOW_RUN) 3_3_place_gp.odb.def 3_3_place_gp.odb.v
	mkdir -p $(PLACE_DIR)
	cp $(RESULTS)/3_3_place_gp.odb.def $(PLACE_DIR)/placed.def
	cp $(RESULTS)/3_3_place_gp.odb.v $(PLACE_DIR)/placed.v
	cp $(RESULTS)/spares.txt $(PLACE_DIR)/spares.txt
	touch $@

# detailed placement and its timing at the slow corner
place: $(STAMPS)/place.done

$(STAMPS)/place.want: $(STAMPS)/gplace.done
$(STAMPS)/place.done: $(STAMPS)/place.want
	$(FLOW_RUN) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=3_timing \
	  REPORT_ODB=3_place.odb REPORT_SDC=$(abspath $(FUNC_SDC))
	touch $@

# clock tree
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.want: $(STAMPS)/place.done
$(STAMPS)/cts.done: $(STAMPS)/cts.want
	$(FLOW_RUN) do-cts
	touch $@

# routing
route: $(STAMPS)/route.done

$(STAMPS)/route.want: $(STAMPS)/cts.done
$(STAMPS)/route.done: $(STAMPS)/route.want
	rm -f $(FLOW_WORK)/reports/asap7/$(TOP)/base/congestion*.rpt
	$(FLOW_RUN) do-route
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_routed.odb
	touch $@

# Timing ECO on the routed database: setup below ROUTE_ECO_MARGIN (ps) on OpenROAD's extraction,
# which equals sign-off's, is repaired by flow/route_eco.tcl, which routes only the changed cells'
# nets again and writes 5_route.odb for the final stage. The routed database stays as 5_4_routed.odb.
ROUTE_ECO_MARGIN ?= 30
route-eco: $(STAMPS)/route_eco.done

$(STAMPS)/route_eco.want: $(STAMPS)/route.done
$(STAMPS)/route_eco.done: $(STAMPS)/route_eco.want
	rm -f $(RESULTS)/5_4_routed.odb.def
	$(FLOW_RUN) 5_4_routed.odb.def
	EXTRACT_LEFS="$(CELL_LEFS)" EXTRACT_DEF=$(RESULTS)/5_4_routed.odb.def EXTRACT_SPEF=$(RESULTS)/5_4_routed.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -no_init -threads $(THREADS) -exit flow/final_extract.tcl \
	  > $(RESULTS)/5_4_extract.log 2>&1 || { tail -n 20 $(RESULTS)/5_4_extract.log; exit 1; }
	$(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/route_eco.tcl) RUN_LOG_NAME_STEM=5_4_route_eco \
	  ROUTE_ECO_SPEF=$(RESULTS)/5_4_routed.spef ROUTE_ECO_SDC=$(abspath $(FUNC_SDC)) ROUTE_ECO_MARGIN=$(ROUTE_ECO_MARGIN) \
	  ROUTE_ECO_LOG=$(BUILD_ABS)/route_eco.txt
	touch $@

# fill, final report, GDS, and the files that sign-off reads
final: $(STAMPS)/final.done

$(STAMPS)/final.want: $(STAMPS)/route_eco.done
$(STAMPS)/final.done: $(STAMPS)/final.want
	$(FLOW_RUN) do-finish
	$(FLOW_RUN) do-gds
	$(FLOW_RUN) 6_final.odb.def
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.odb.def $(FINAL_DIR)/$(TOP).def
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v
	EXTRACT_LEFS="$(CELL_LEFS)" EXTRACT_DEF=$(FINAL_DIR)/$(TOP).def EXTRACT_SPEF=$(FINAL_DIR)/$(TOP).spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -no_init -threads $(THREADS) -exit flow/final_extract.tcl \
	  > $(FINAL_DIR)/extract.log 2>&1 || { tail -n 20 $(FINAL_DIR)/extract.log; exit 1; }
	$(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=6_timing \
	  REPORT_ODB=6_final.odb REPORT_SDC=$(abspath $(FUNC_SDC)) REPORT_SPEF=$(abspath $(FINAL_DIR)/$(TOP).spef)
	touch $@

# hand-off views: one session for each corner, from constraints without driving cells and from
# sign-off's extraction, which is one SPEF for every corner. The flow's own extraction read release
# 1.4's worst path 13 ps slower than sign-off's (-1.2 against +12.3 ps at 833 ps, run r37), so views
# from it gave the slow model a clk minimum period of 834.5 ps that sign-off does not see.
# the SDC views: functional at each period the part signs off at, and shift (NAME=PS for check-views)
SDC_VIEWS = $(foreach period,$(SDC_VIEW_PERIODS),$(TOP)_func_$(period).sdc=$(period)) $(TOP)_shift.sdc

# A stand-alone SDC view of one mode, written flat from the final layout and sign-off's extraction at both
# corners. It runs in OpenROAD, whose timer places the port budgets' reference pins as sign-off does; the
# router's own timer picked other registers and moved port slacks by up to 2.2 ps.
# $(call sdc_view,VIEWS_DIR,NAME,SDC,SIGNOFF_PARASITICS[,CLK_PERIOD])
sdc_view = $(FLOW_RUN) run OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(abspath flow/sdc_view.tcl) \
	RUN_LOG_NAME_STEM=sdc_view_$(2) SDC_VIEW_LEFS="$(CELL_LEFS)" SDC_VIEW_DEF=$(abspath $(FINAL_DIR)/$(TOP).def) \
	SDC_VIEW_SDC=$(abspath $(3)) SDC_VIEW_OUT=$(abspath $(1))/$(TOP)_$(2).sdc \
	SDC_VIEW_SLOW_SPEF=$(abspath $(4))/SS.spef SDC_VIEW_FAST_SPEF=$(abspath $(4))/FF.spef $(if $(5),CLK_PERIOD=$(5))

# $(call write_views,RESULTS,FLOW_VARIANT,VIEWS_DIR,SIGNOFF_PARASITICS)
define write_views
	mkdir -p $(3)
	cmp -s $(4)/SS.spef $(4)/FF.spef && cmp -s $(4)/SS.spef $(4)/TT.spef || \
	  { echo "views: sign-off's SPEF differs between corners in $(4)"; exit 1; }
	grep -v '^set_driving_cell' $(1)/6_final.sdc > $(1)/6_views.sdc
	cp $(1)/6_final.odb $(1)/6_views.odb
	cp $(4)/SS.spef $(1)/6_views.spef
	$(FLOW_RUN) FLOW_VARIANT=$(2) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=slow
	$(FLOW_RUN) FLOW_VARIANT=$(2) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=fast
	$(FLOW_RUN) FLOW_VARIANT=$(2) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=typical \
	  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
	cp $(1)/$(TOP)_slow.lib $(1)/$(TOP)_fast.lib $(1)/$(TOP)_typical.lib $(1)/$(TOP).lef $(3)/
	cp $(1)/6_final.gds $(3)/$(TOP).gds
	cp $(1)/6_final.v $(3)/$(TOP).v
	cp $(4)/SS.spef $(3)/$(TOP).spef
	cp $(BUILD)/floorplan/llr_pin_order_*.txt $(3)/
	rm -f $(3)/$(TOP)_*.sdc
	for period in $(SDC_VIEW_PERIODS); do $(call sdc_view,$(3),func_$$period,$(FUNC_SDC),$(4),$$period); done
	$(call sdc_view,$(3),shift,$(SHIFT_SDC),$(4))
	cp $(1)/scan_chains_leaf.txt $(3)/$(TOP)_scan_chains.txt
endef

# the block's views
views: $(STAMPS)/views.done

$(STAMPS)/views.done: $(STAMPS)/views.want
	$(call write_views,$(RESULTS),base,$(VIEWS_DIR),$(SIGNOFF_OUT)/parasitics)
	touch $@

# hand-off views against the interface, the final DEF's die, the LLR pin orders, the sign-off
# constraints and the part's period (the slow model's clk minimum period); the LEF must also have
# release 1.2's size, pins and shapes (PINS_REFERENCE, generated
# by scripts/lef_pins.py from release 1.2's LEF), the four-lane derivative's at the positions of its
# own outline
PINS_REFERENCE := doc/views/release_1_2_pins.lef

check-views:
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --def $(FINAL_DIR)/$(TOP).def --floorplan $(BUILD)/floorplan \
	  --interface doc/interface.rst --sdc $(FUNC_SDC) $(SHIFT_SDC) --sdc-views $(SDC_VIEWS) --same-pins-as $(PINS_REFERENCE) \
	  $(if $(filter l4,$(PART)),--moved-pins) --max-period clk=$(CLK_PERIOD)

# Release from a clean checkout into a fresh build folder, so that the views come from the layout
# that was signed off. Sign-off reads its files under build/, so BUILD must be build or its target.
# Both parts' layouts are built side by side, then signed off one after the other.
release:
	@[ -z "$$(git status --porcelain)" ] || { git status --short; echo "release: the checkout has changes"; exit 1; }
	@[ "$$(realpath -m build)" = "$$(realpath -m $(BUILD))" ] || \
	  { echo "release: BUILD is $(BUILD), but sign-off reads build/"; exit 1; }
	@[ ! -e $(STAMPS) ] || { echo "release: $(BUILD) already holds stages; start from a fresh build folder"; exit 1; }
	@[ $(PART) = base ] || { echo "release: run it for both parts with PART=base"; exit 1; }
	@echo "release: commit $$(git rev-parse HEAD), $(THREADS) threads, into $(BUILD_ABS)"
	@status=0; \
	$(MAKE) --no-print-directory final & $(MAKE) --no-print-directory PART=l4 BUILD=$(BUILD)/l4 final & wait; \
	$(MAKE) --no-print-directory signoff || status=1; \
	$(MAKE) --no-print-directory views && $(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory PART=l4 BUILD=$(BUILD)/l4 signoff || status=1; \
	$(MAKE) --no-print-directory PART=l4 BUILD=$(BUILD)/l4 views && \
	  $(MAKE) --no-print-directory PART=l4 BUILD=$(BUILD)/l4 check-views || status=1; \
	exit $$status

# CI: synthesis, floorplan and global placement, held to the constraints and the floorplan
ci-flow: $(STAMPS)/ci.done

$(STAMPS)/ci.want: $(STAMPS)/gplace.done
$(STAMPS)/ci.done: $(STAMPS)/ci.want
	$(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks \
	  CHECK_ODB=3_3_place_gp.odb CHECK_SDC=$(abspath $(FUNC_SDC))
	$(PYTHON) scripts/check_floorplan.py --floorplan-def $(RESULTS)/2_floorplan.odb.def \
	  --placed-def $(PLACE_DIR)/placed.def --chains $(RESULTS)/scan_chains.txt --config flow/config.mk \
	  --lef $(CELL_LEFS)
	touch $@

# a netlist with scan_out turned from an output into a wire, for the equivalence checks: IN OUT
drop_scan_out = $(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"output\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text); \
	  text = re.sub(r",\s*scan_out\b(?=[\s,)])", "", text, count=1); \
	  open(sys.argv[2], "w").write(text)'

# equivalence of the last netlist of ci-flow with the RTL, in the build folder's real path
equiv: $(STAMPS)/equiv.done

$(STAMPS)/equiv.want: $(STAMPS)/ci.done
$(STAMPS)/equiv.done: $(STAMPS)/equiv.want
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	$(call equiv_reference,$(EQUIV_DIR)/ref/$(TOP).v,$(RTL_LIST),$(EQUIV_LIBS))
	$(drop_scan_out) $(PLACE_DIR)/placed.v $(EQUIV_DIR)/net/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	cd $$(realpath $(EQUIV_DIR)) && $(call equiv_job,job.yaml,clk hclk,$(EQUIV_LIBS),$(EQUIV_WALL_S)) && \
	  $(call equiv_run,job.yaml) 2>&1 | tee equiv.out
	touch $@

# The reference RTL of trace-compare (REF_COMMIT with REF_PATCHES), synthesized alike, against the
# working tree's synthesized netlist, with every output and SRAM pin compared and scan outputs left
# out. RTL_EQUIV_MODE strict pairs the registers by name; settled frees them, for a change of the
# clock-gate structure, whose gates then have no partner.
RTL_EQUIV_DIR := $(BUILD)/rtl_equiv
RTL_EQUIV_MODE ?= settled

# The four-lane derivative is compared with a reference at four lanes: a reference that takes its
# lane count from the macro BRE_LANES (release 1.5 on) gets the part's definitions in its file list,
# and an older one (release 1.4) its package's LANES set: $(call reference_lanes,SOURCE_FOLDER)
REF_LANES := $(patsubst BRE_LANES=%,%,$(filter BRE_LANES=%,$(RTL_DEFINES)))
REF_TAKES_MACRO = $(if $(REF_COMMIT),$(shell git show $(REF_COMMIT):rtl/bre_pkg.sv 2>/dev/null | grep -c '`BRE_LANES'),0)
REF_DEFINES = $(if $(filter-out 0,$(REF_TAKES_MACRO)),$(RTL_DEFINES))
define reference_lanes
	$(if $(and $(REF_LANES),$(filter 0,$(REF_TAKES_MACRO))),grep -c '^  localparam int LANES = 3;$$' $(1)/rtl/bre_pkg.sv | grep -qx 1 || \
	  { echo "reference: no single 'localparam int LANES = 3;' in $(1)/rtl/bre_pkg.sv"; exit 1; }; \
	  sed -i 's/^  localparam int LANES = 3;$$/  localparam int LANES = $(REF_LANES);/' $(1)/rtl/bre_pkg.sv; \
	  echo "reference: LANES set to $(REF_LANES) in $(1)/rtl/bre_pkg.sv",:)
endef

rtl-equiv: synth
	git rev-parse --verify --quiet $(REF_COMMIT)^{commit} > /dev/null || { echo "rtl-equiv: no commit $(REF_COMMIT)"; exit 1; }
	rm -rf $(RTL_EQUIV_DIR)
	mkdir -p $(RTL_EQUIV_DIR)/src $(RTL_EQUIV_DIR)/synth $(RTL_EQUIV_DIR)/proof/in
	git archive $(REF_COMMIT) design.json rtl | tar -x -C $(RTL_EQUIV_DIR)/src
	for patch in $(REF_PATCHES); do git show $(REF_COMMIT):$$patch | patch -p1 -s -N -d $(RTL_EQUIV_DIR)/src; done
	$(call reference_lanes,$(RTL_EQUIV_DIR)/src)
	cd $(RTL_EQUIV_DIR)/src && { $(call define_lines,$(REF_DEFINES)) printf '$(abspath $(RTL_EQUIV_DIR))/src/%s\n' \
	  $$($(design_files) design.json); } > ../rtl.f
	$(call synthesize,$(RTL_EQUIV_DIR)/synth,$(RTL_EQUIV_DIR)/rtl.f,$(FUNC_SDC)) || { tail -n 40 $(RTL_EQUIV_DIR)/synth/synth.log; exit 1; }
	$(drop_scan_out) $(RTL_EQUIV_DIR)/synth/$(TOP).v $(RTL_EQUIV_DIR)/proof/in/new.v
	$(drop_scan_out) $(SYNTH_DIR)/$(TOP).v $(RTL_EQUIV_DIR)/proof/in/patched.v
	@if cmp -s $(RTL_EQUIV_DIR)/synth/$(TOP).v $(SYNTH_DIR)/$(TOP).v; then echo "rtl-equiv: the two netlists are identical"; \
	  else echo "rtl-equiv: the two netlists differ in their text"; fi
	cd $$(realpath $(RTL_EQUIV_DIR)/proof) && $(call eco_equiv_job,job.yaml,clk hclk,$(EQUIV_LIBS),$(EQUIV_WALL_S),$(RTL_EQUIV_MODE)) && \
	  $(call eco_equiv_run,job.yaml,differences.txt)

# sign-off's early checks on the placed design
early: $(STAMPS)/early.done

$(STAMPS)/early.want: $(STAMPS)/gplace.done
$(STAMPS)/early.done: $(STAMPS)/early.want
	rm -rf $(EARLY_DIR)
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --early $(PLACE_DIR)/placed.def --out $(EARLY_DIR)/$$level || exit 1; \
	done
	touch $@

# full sign-off of the final layout, then the project's own checks on the final netlist
SIGNOFF_ARGS ?=

# An own check that fails lets the run go on only where tb/pending lists it under its target's name,
# with its figure and cause; a listed check that passes fails, so that its row is removed. Every own
# check runs even when sign-off fails, and the target fails at the end.
PENDING := tb/pending
# The key in tb/pending is the target's name, or a third argument.
# The four-lane part's keys take an l4- prefix.
OWN_PREFIX := $(if $(filter l4,$(PART)),l4-)
own_check = if $(MAKE) --no-print-directory $(1) $(2); then \
	  if grep -q '^$(OWN_PREFIX)$(or $(3),$(1))[[:space:]]' $(PENDING) 2>/dev/null; then \
	    echo "own check $(OWN_PREFIX)$(or $(3),$(1)): passed, but $(PENDING) lists it"; status=1; fi; \
	elif grep '^$(OWN_PREFIX)$(or $(3),$(1))[[:space:]]' $(PENDING) 2>/dev/null; then \
	  echo "own check $(OWN_PREFIX)$(or $(3),$(1)): failed, pending in $(PENDING)"; \
	else echo "own check $(OWN_PREFIX)$(or $(3),$(1)): failed"; status=1; fi

# trace-compare is not among them: the register crossing answers back-to-back transfers and
# resets in other cycles than any earlier release, so port traces differ by design.
# Every level of the part signs off its one layout, the three-lane block's 1200 MHz grade first; the
# own checks that depend on the period run at CLK_PERIOD, for the three-lane block the grade's 833 ps,
# which is the stricter for each of them.
signoff: final
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	$(call own_check,check-llr,CHECK_NETLIST=$(FINAL_DIR)/$(TOP).v); \
	$(call own_check,check-fetch,CHECK_NETLIST=$(FINAL_DIR)/$(TOP).v); \
	$(call own_check,check-slvt,CHECK_DEF=$(FINAL_DIR)/$(TOP).def); \
	$(call own_check,check-reset-x); \
	$(call own_check,check-scan-flush,SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v SCAN_CHAINS=$(RESULTS)/scan_chains_leaf.txt); \
	$(call own_check,bus-slack); \
	$(call own_check,check-port-skew); \
	$(call own_check,check-llr-span); \
	$(call own_check,check-clock-tree); \
	$(call own_check,gate-duty); \
	$(call own_check,sat-same-cycle); \
	$(call own_check,check-spares); \
	exit $$status

# bus plan's slack and the port registers' clock arrivals, one session a corner, on sign-off's extraction
BUS_DIR ?= $(BUILD_ABS)/bus_slack
SIGNOFF_OUT ?= $(BUILD)/signoff/$(lastword $(SIGNOFF_LEVELS))
BUS_SPEF_DIR ?= $(abspath $(SIGNOFF_OUT))/parasitics
bus_slack_run = $(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/bus_slack.tcl) RUN_LOG_NAME_STEM=bus_slack_$(1) \
	BUS_CORNER=$(1) BUS_SPEF=$(BUS_SPEF_DIR)/$(2).spef BUS_ODB=$(RESULTS)/6_final.odb \
	BUS_SDC=$(abspath $(FUNC_SDC)) BUS_OUT=$(BUS_DIR)

bus-slack:
	$(call bus_slack_run,slow,SS)
	$(call bus_slack_run,fast,FF)

# setup and hold slack at every clock gate's enable pin, one session a corner, on sign-off's extraction
gate_slack_run = $(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/gate_enable_slack.tcl) RUN_LOG_NAME_STEM=gate_enable_slack_$(1) \
	GATE_CORNER=$(1) GATE_SPEF=$(BUS_SPEF_DIR)/$(2).spef GATE_ODB=$(RESULTS)/6_final.odb \
	GATE_SDC=$(abspath $(FUNC_SDC)) GATE_OUT=$(BUS_DIR)

gate-enable-slack:
	$(call gate_slack_run,slow,SS)
	$(call gate_slack_run,fast,FF)

check-port-skew:
	$(PYTHON) scripts/check_port_skew.py $(BUS_DIR)/port_arrival_slow.txt $(BUS_DIR)/port_arrival_fast.txt

# clock sinks by floorplan region and the clocks' skew, one session a corner, on sign-off's extraction;
# the targets are derived in the specification's clocking section
CLOCK_DIR ?= $(BUILD_ABS)/clock_tree
CLOCK_SPEF_DIR ?= $(BUS_SPEF_DIR)
CLOCK_PATHS ?= 2000
# the specification's targets (section "Clock trees"; at 833 ps, section "Speed grade 1200 MHz"): the one
# layout is held to those of CLK_PERIOD, by default the 1200 MHz grade's, which are the stricter
CLOCK_TARGETS_base_941 := --target clk:insertion=420 --target clk:global_skew=47 --target clk:setup_skew@slow=94
CLOCK_TARGETS_base_833 := --target clk:insertion=375 --target clk:global_skew=41 --target clk:setup_skew@slow=83
CLOCK_TARGETS_l4_941 := --target clk:insertion=420 --target clk:global_skew=47 --target clk:setup_skew@slow=94
CLOCK_TARGETS ?= $(or $(CLOCK_TARGETS_$(PART)_$(CLK_PERIOD)),$(error no clock-tree targets for $(PART) at CLK_PERIOD $(CLK_PERIOD))) \
	--target clk:hold_skew@fast=40 \
	--target hclk:insertion=150 --target hclk:global_skew=25 --target hclk:local_skew=25
clock_report_run = $(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report_$(1) \
	CLOCK_CORNER=$(1) CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$(2).spef CLOCK_ODB=$(RESULTS)/6_final.odb \
	CLOCK_SDC=$(abspath $(FUNC_SDC)) CLOCK_OUT=$(CLOCK_DIR) CLOCK_PATHS=$(CLOCK_PATHS)

clock-report:
	$(call clock_report_run,slow,SS)
	$(call clock_report_run,fast,FF)

# the tree's structure at each clk sink and the worst hold-skew pairs, one session a corner, on
# sign-off's extraction
clock_pairs_run = $(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/clock_pairs.tcl) RUN_LOG_NAME_STEM=clock_pairs_$(1) \
	CLOCK_CORNER=$(1) CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$(2).spef CLOCK_ODB=$(RESULTS)/6_final.odb \
	CLOCK_SDC=$(abspath $(FUNC_SDC)) CLOCK_OUT=$(CLOCK_DIR) CLOCK_PATHS=$(CLOCK_PATHS)

clock-pairs:
	$(call clock_pairs_run,fast,FF)
	$(call clock_pairs_run,slow,SS)
	$(PYTHON) scripts/clock_pairs.py $(CLOCK_DIR)/clock_pairs_fast.txt --rst $(CLOCK_DIR)/clock_pairs_fast.rst
	$(PYTHON) scripts/clock_pairs.py $(CLOCK_DIR)/clock_pairs_slow.txt --rst $(CLOCK_DIR)/clock_pairs_slow.rst > /dev/null

check-clock-tree: clock-report
	$(PYTHON) scripts/check_clock_tree.py --floorplan $(BUILD)/floorplan/floorplan.json --rst $(CLOCK_DIR)/clock_tree.rst \
	  $(CLOCK_TARGETS) $(CLOCK_DIR)/clock_sinks_slow.txt $(CLOCK_DIR)/clock_sinks_fast.txt

# hold buffers by path class, and hold slack per endpoint of a saved step against sign-off's extraction
hold-classes:
	$(PYTHON) scripts/hold_classes.py $(FINAL_DIR)/$(TOP).v

# the clock side of the worst hold path into each register of HOLD_PAIRS_IN, at FF on sign-off's
# extraction; with start pins in the file, the same paths can be read on another layout
HOLD_PAIRS_IN ?=
HOLD_PAIRS_OUT ?= $(BUILD_ABS)/hold_pairs.txt

hold-pairs:
	@[ -n "$(HOLD_PAIRS_IN)" ] || { echo "hold-pairs: give HOLD_PAIRS_IN"; exit 1; }
	$(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/hold_pairs.tcl) RUN_LOG_NAME_STEM=hold_pairs \
	  HOLD_PAIRS_IN=$(abspath $(HOLD_PAIRS_IN)) HOLD_PAIRS_OUT=$(HOLD_PAIRS_OUT) HOLD_PAIRS_ODB=$(RESULTS)/6_final.odb \
	  HOLD_PAIRS_SPEF=$(BUS_SPEF_DIR)/FF.spef HOLD_PAIRS_SDC=$(abspath $(FUNC_SDC))

# every setup endpoint below SETUP_BOUND ps at SS on sign-off's extraction, with its path, classed
# by unit and kind of path
SETUP_BOUND ?= 0
SETUP_PATHS_OUT ?= $(BUILD_ABS)/setup_paths/setup_$(CLK_PERIOD).txt
setup-paths:
	@mkdir -p $(dir $(SETUP_PATHS_OUT))
	$(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/setup_paths.tcl) RUN_LOG_NAME_STEM=setup_paths \
	  SETUP_PATHS_ODB=$(RESULTS)/6_final.odb SETUP_PATHS_SPEF=$(BUS_SPEF_DIR)/SS.spef \
	  SETUP_PATHS_SDC=$(abspath $(FUNC_SDC)) SETUP_PATHS_OUT=$(SETUP_PATHS_OUT) SETUP_PATHS_BOUND=$(SETUP_BOUND)
	$(PYTHON) scripts/setup_classes.py $(SETUP_PATHS_OUT) > $(basename $(SETUP_PATHS_OUT))_classes.txt
	cat $(basename $(SETUP_PATHS_OUT))_classes.txt

# stage delays and net parasitics of the worst clk paths on sign-off's extraction and on the router's
# own, one session a corner; the router's side times the start and end points that sign-off's chose
COMPARE_DIR ?= $(BUILD_ABS)/extraction_compare
COMPARE_FLOW_SPEF ?= $(RESULTS)/6_final.spef
extraction_compare_run = $(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/extraction_compare.tcl) \
	RUN_LOG_NAME_STEM=extraction_compare_$(1)_$(2) COMPARE_CORNER=$(1) COMPARE_SPEF=$(3) \
	COMPARE_ODB=$(RESULTS)/6_final.odb COMPARE_SDC=$(abspath $(FUNC_SDC)) COMPARE_OUT=$(COMPARE_DIR)/$(1)_$(2).txt \
	$(if $(4),COMPARE_PATHS_FROM=$(COMPARE_DIR)/$(1)_$(4).txt)

extraction-compare:
	@mkdir -p $(COMPARE_DIR)
	$(call extraction_compare_run,slow,signoff,$(BUS_SPEF_DIR)/SS.spef)
	$(call extraction_compare_run,slow,flow,$(COMPARE_FLOW_SPEF),signoff)
	$(call extraction_compare_run,fast,signoff,$(BUS_SPEF_DIR)/FF.spef)
	$(call extraction_compare_run,fast,flow,$(COMPARE_FLOW_SPEF),signoff)
	$(PYTHON) scripts/extraction_compare.py $(COMPARE_DIR)/slow_signoff.txt $(COMPARE_DIR)/slow_flow.txt \
	  --def $(FINAL_DIR)/$(TOP).def --spef $(BUS_SPEF_DIR)/SS.spef $(COMPARE_FLOW_SPEF) | tee $(COMPARE_DIR)/slow.rst
	$(PYTHON) scripts/extraction_compare.py $(COMPARE_DIR)/fast_signoff.txt $(COMPARE_DIR)/fast_flow.txt \
	  --def $(FINAL_DIR)/$(TOP).def | tee $(COMPARE_DIR)/fast.rst

# standard-cell size of the synthesized netlist by unit and per lane
unit-sizes: synth
	$(PYTHON) scripts/unit_sizes.py $(SYNTH_DIR)/$(TOP).v $(if $(UNIT_SIZES_COMPARE),--compare $(UNIT_SIZES_COMPARE))

HOLD_DIR := $(BUILD_ABS)/hold_slack
HOLD_SPEF_DIR ?= $(BUS_SPEF_DIR)
HOLD_BOUND ?= 60
hold_slack_run = $(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/hold_slack.tcl) RUN_LOG_NAME_STEM=hold_slack_$(1)_$(2)_$(3) \
	HOLD_CORNER=$(1) HOLD_ODB=$(RESULTS)/$(2).odb \
	$(if $(filter global_route placement,$(3)),HOLD_PARASITICS=$(3),HOLD_SPEF=$(HOLD_SPEF_DIR)/$(3).spef) \
	HOLD_SDC=$(abspath $(FUNC_SDC)) HOLD_BOUND=$(4) HOLD_OUT=$(HOLD_DIR)/$(1)_$(2)_$(3).txt

hold-margin:
	mkdir -p $(HOLD_DIR)
	$(call hold_slack_run,fast,6_final,FF,$(HOLD_BOUND))
	$(call hold_slack_run,fast,5_1_grt,global_route,200)
	$(PYTHON) scripts/compare_hold.py $(HOLD_DIR)/fast_5_1_grt_global_route.txt $(HOLD_DIR)/fast_6_final_FF.txt --below 40

# longest unbuffered routed span of every LLR bit, from the final database
SPAN_DIR ?= $(BUILD_ABS)/llr_span
LLR_SPAN_UM ?= 90

check-llr-span:
	rm -f $(SPAN_DIR)/llr_span.txt
	$(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/llr_span.tcl) RUN_LOG_NAME_STEM=llr_span \
	  SPAN_ODB=$(RESULTS)/6_final.odb SPAN_OUT=$(SPAN_DIR)
	$(PYTHON) scripts/check_llr_span.py $(SPAN_DIR)/llr_span.txt --max-span-um $(LLR_SPAN_UM) \
	  --rst $(SPAN_DIR)/llr_span.rst

# The part's spare plan, from the placed registers of a build of release 1.5 (commit 320150b):
# make spare-plan SPARE_PLAN_FROM=FOLDER [PART=l4], FOLDER holding place/, floorplan/ and the flow's
# results and logs, for the scan chain list (which tells the hclk registers) and the global route
SPARE_PLAN_FROM ?=
SPARE_PLAN_SOURCE ?= release 1.5 (320150b)

spare-plan:
	@[ -n "$(SPARE_PLAN_FROM)" ] || { echo "spare-plan: give SPARE_PLAN_FROM, a build folder with place/ and floorplan/"; exit 1; }
	$(PYTHON) scripts/spare_plan.py plan --placed-def $(SPARE_PLAN_FROM)/place/placed.def \
	  --floorplan $(SPARE_PLAN_FROM)/floorplan/floorplan.json --floorplan-tcl $(SPARE_PLAN_FROM)/floorplan/floorplan.tcl \
	  --lef $(filter %fakeram7_256x34.lef %fakeram_256x64.lef %fakeram7_128x64.lef,$(FLOORPLAN_LEFS)) --part $(PART) \
	  --chains $(SPARE_PLAN_FROM)/flow/results/asap7/$(TOP)/base/scan_chains.txt \
	  --route-log $(SPARE_PLAN_FROM)/flow/logs/asap7/$(TOP)/base/5_1_grt.log \
	  --source "$(SPARE_PLAN_SOURCE)" --out $(SPARE_PLAN)

# Release 1.2's saturation change as a patch of the spare kinds alone, for the fit of check-spares.
# The netlist is kept in the repository: run this after a change of the module or of the kinds.
SPARE_SOURCE := tests/spares/sat_change.sv
SPARE_PATCH_DIR := $(BUILD)/spare_patch

spare-patch:
	rm -rf $(SPARE_PATCH_DIR)
	mkdir -p $(SPARE_PATCH_DIR)
	$(call synthesize_spare_patch,$(SPARE_PATCH_DIR),$(SPARE_SOURCE),$(SPARE_PATCH)) || \
	  { tail -n 20 $(SPARE_PATCH_DIR)/synth.log; exit 1; }
	cat $(SPARE_PATCH_DIR)/summary.txt

# the patch on the spares of the part's layout alone (SPARE_STAGE=placed for the placed design)
spare-fit:
	@mkdir -p $(BUILD)/spares
	$(PYTHON) scripts/spare_fit.py --plan $(SPARE_PLAN) --def $(SPARE_DEF) --patch $(SPARE_PATCH) \
	  --ports $(SPARE_PORTS) --rst $(BUILD)/spares/fit_$(SPARE_STAGE).rst

# the tables of the integration notes: each part's modules with their cells' places in the layout
spare-tables:
	$(PYTHON) scripts/spare_plan.py rst $(SPARE_PLAN) $(PLACE_DIR)/spares.txt > doc/views/spare_modules_$(PART).rst

# spare modules against their plan and the insertion record, with release 1.2's change fitted
# onto them; SPARE_STAGE=placed checks the placed design
SPARE_STAGE ?= final
SPARE_DEF = $(if $(filter placed,$(SPARE_STAGE)),$(PLACE_DIR)/placed.def,$(FINAL_DIR)/$(TOP).def)
SPARE_CHECK_ARGS = --fit-patch $(SPARE_PATCH) --fit-ports $(SPARE_PORTS)
SPARE_PATCH := tests/spares/sat_change_patch.v
SPARE_PORTS := tests/spares/sat_change_ports.txt

check-spares:
	@mkdir -p $(BUILD)/spares
	$(PYTHON) scripts/check_spares.py --plan $(SPARE_PLAN) --record $(PLACE_DIR)/spares.txt --def $(SPARE_DEF) \
	  --lef $(CELL_LEFS) $(SPARE_CHECK_ARGS) --rst $(BUILD)/spares/spares_$(SPARE_STAGE).rst

# the spare cells' power at TT on the final database, on sign-off's extraction
spare-power:
	$(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/spare_power.tcl) RUN_LOG_NAME_STEM=spare_power \
	  SPARE_POWER_ODB=$(RESULTS)/6_final.odb SPARE_POWER_SDC=$(abspath $(FUNC_SDC)) SPARE_POWER_SPEF=$(BUS_SPEF_DIR)/TT.spef \
	  SPARE_POWER_OUT=$(BUILD_ABS)/spares/spare_power.txt 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
	cat $(BUILD)/spares/spare_power.txt

# every register's setup slack at SS and the delay of long routed nets, for the spares' distance bound
spare-reach:
	$(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/spare_reach.tcl) RUN_LOG_NAME_STEM=spare_reach \
	  REACH_ODB=$(RESULTS)/6_final.odb REACH_SDC=$(abspath $(FUNC_SDC)) REACH_SPEF=$(BUS_SPEF_DIR)/SS.spef \
	  REACH_OUT=$(BUILD_ABS)/spares/spare_reach_$(CLK_PERIOD).txt

# own checks: LLR stage count, fetch latency, SLVT share, four-state reset
CHECK_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
CHECK_DEF ?= $(FINAL_DIR)/$(TOP).def

check-llr:
	$(PYTHON) scripts/check_llr_stages.py $(CHECK_NETLIST)

check-fetch:
	$(PYTHON) scripts/check_fetch.py $(CHECK_NETLIST)

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(CHECK_DEF)

RESET_X_WORK ?= $(BUILD)/reset_x
RESET_X_RTL ?=

check-reset-x:
	RESET_X_SIMULATOR=tools/sim_reset_x.sh $(PYTHON) scripts/check_reset_x.py --work $(RESET_X_WORK) \
	  --design $(DESIGN_JSON) $(if $(strip $(RESET_X_RTL)),--rtl $(RESET_X_RTL))

SCAN_NETLIST ?= $(FINAL_DIR)/$(TOP).v
SCAN_CHAINS ?= $(RESULTS)/scan_chains_leaf.txt

SCAN_WORK ?= $(BUILD)/scan_flush

check-scan-flush:
	SCAN_FLUSH_SIMULATOR=$(abspath tools/sim_scan_flush.sh) $(PYTHON) scripts/check_scan_flush.py --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_CHAINS) --work $(SCAN_WORK)

# bench runs with monitors bound into the design, on copies of the RTL in the build folder
TRACE_DIR ?= $(BUILD)/trace
# the RTL under test is copied from this folder's RTL sources
TRACE_NEW_ROOT ?= .
# addresses whose transfers may differ, with their reasons, and the bench checks that may fail for them
TRACE_EXPLAIN ?=
TRACE_BENCH_FAILS_EXPLAINED ?=
BENCH_TOP := dupion_bre_tb
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; plusargs = json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]; \
	print(" ".join(arg[len("+test="):] for arg in plusargs if arg.startswith("+test=")))' 2>/dev/null)
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
BENCH_MODELS := $(wildcard tb/models/*.sv) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
design_files = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

# file list of an RTL copy, the models, the bench and one monitor, with the part's macro definitions
# unless a fifth argument names others: $(call bench_file_list,RTL_ROOT,RTL_FILES,MONITOR,OUT[,DEFINES])
bench_file_list = { $(call define_lines,$(if $(5),$(filter-out none,$(5)),$(RTL_DEFINES))) printf '$(abspath $(1))/%s\n' $(2); \
	printf '%s\n' $(abspath $(BENCH_MODELS) $(BENCH_FILES) $(3)); } > $(4)

# Every output port in every clk and hclk cycle of every bench run, on the RTL of REF_COMMIT with the
# patches REF_PATCHES of that commit applied, and on the working tree's. The simulator runs in the
# checkout, where the bench finds its cases. The reference is release 1.5 (commit 320150b), for the
# four-lane derivative at four lanes.
REF_COMMIT ?= 320150b
REF_PATCHES ?=
BENCH_RUN_SECONDS ?= 600
TRACE_LOGS = $(foreach side,reference new,$(foreach run,$(BENCH_RUNS),$(TRACE_DIR)/$(side)/$(run).log))

trace-compare:
	@[ -n "$(BENCH_RUNS)" ] && [ -n "$(RTL_SOURCES)" ] || { echo "trace-compare: no bench runs or RTL sources (design.json)"; exit 1; }
	git rev-parse --verify --quiet $(REF_COMMIT)^{commit} > /dev/null || { echo "trace-compare: no commit $(REF_COMMIT)"; exit 1; }
	rm -rf $(TRACE_DIR)/reference $(TRACE_DIR)/new
	mkdir -p $(TRACE_DIR)/reference $(TRACE_DIR)/new
	git archive $(REF_COMMIT) design.json rtl | tar -x -C $(TRACE_DIR)/reference
	for patch in $(REF_PATCHES); do git show $(REF_COMMIT):$$patch | patch -p1 -s -N -d $(TRACE_DIR)/reference; done
	$(call reference_lanes,$(TRACE_DIR)/reference)
	cd $(TRACE_NEW_ROOT) && cp --parents $(RTL_SOURCES) $(abspath $(TRACE_DIR))/new/
	$(call bench_file_list,$(TRACE_DIR)/reference,$$($(design_files) $(TRACE_DIR)/reference/design.json),tests/trace/port_trace.sv,$(TRACE_DIR)/reference/files.f,$(or $(REF_DEFINES),none))
	$(call bench_file_list,$(TRACE_DIR)/new,$(RTL_SOURCES),tests/trace/port_trace.sv,$(TRACE_DIR)/new/files.f)
	@echo "trace-compare: $(words $(TRACE_LOGS)) runs, $(THREADS) at a time, reference $$(git rev-parse --short $(REF_COMMIT))$(if $(REF_PATCHES), with $(REF_PATCHES))"
	$(MAKE) --no-print-directory -j $(THREADS) $(TRACE_LOGS)
	@status=0; \
	$(PYTHON) scripts/compare_traces.py $(TRACE_DIR)/reference $(TRACE_DIR)/new $(BENCH_RUNS) $(TRACE_EXPLAIN) || status=1; \
	for log in $(TRACE_LOGS); do \
	  if [ "$$(cat $${log%.log}.status)" != 0 ]; then \
	    echo "FAIL: the bench run of $$log ended with simulator exit $$(cat $${log%.log}.status)"; status=1; \
	  elif grep -q '^BENCH PASS' $$log; then :; \
	  elif [ -n "$(TRACE_BENCH_FAILS_EXPLAINED)" ] && [[ $$log == */new/* ]] && grep -q '^BENCH FAIL at' $$log && \
	       ! grep '^BENCH FAIL at' $$log | grep -Evq '$(TRACE_BENCH_FAILS_EXPLAINED)'; then \
	    echo "bench run $$log failed only on the explained registers: $$(grep -c '^BENCH FAIL at' $$log) checks"; \
	  else \
	    echo "FAIL: the bench run of $$log did not pass"; status=1; \
	  fi; \
	done; \
	exit $$status

# A failed or timed-out run leaves its log and exit status, and the comparison reports it.
$(TRACE_LOGS): $(TRACE_DIR)/%.log:
	@echo "bench run $*"
	@status=0; \
	timeout $(BENCH_RUN_SECONDS) $(call simulate_bench,$(@D)/files.f,$(BENCH_TOP),+test=$(notdir $*) \
	  +port_trace=$(abspath $(TRACE_DIR)/$*).trace,$@) || status=$$?; \
	echo $$status > $(TRACE_DIR)/$*.status

# open cycles of every clock gate in the workload run, on the working tree's RTL (or the copy in
# DUTY_ROOT), and each SRAM's clock edges against its accesses
DUTY_ROOT ?= .
gate-duty:
	@[ -n "$(RTL_SOURCES)" ] || { echo "gate-duty: no RTL sources (design.json)"; exit 1; }
	rm -rf $(TRACE_DIR)/duty $(TRACE_DIR)/gate_duty.txt
	mkdir -p $(TRACE_DIR)/duty
	cd $(DUTY_ROOT) && cp --parents $(RTL_SOURCES) $(abspath $(TRACE_DIR))/duty/
	$(call bench_file_list,$(TRACE_DIR)/duty,$(RTL_SOURCES),tests/trace/gate_duty.sv tests/trace/sram_edges.sv,$(TRACE_DIR)/duty/files.f)
	timeout $(BENCH_RUN_SECONDS) $(call simulate_bench,$(TRACE_DIR)/duty/files.f,$(BENCH_TOP),+test=workload,$(TRACE_DIR)/duty/workload.log) || \
	  { tail -n 20 $(TRACE_DIR)/duty/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(TRACE_DIR)/duty/workload.log || { tail -n 20 $(TRACE_DIR)/duty/workload.log; exit 1; }
	grep '^GATE ' $(TRACE_DIR)/duty/workload.log > $(TRACE_DIR)/gate_duty.txt.new || { echo "gate-duty: no gate reported"; exit 1; }
	mv $(TRACE_DIR)/gate_duty.txt.new $(TRACE_DIR)/gate_duty.txt
	@echo "gate-duty: $$(wc -l < $(TRACE_DIR)/gate_duty.txt) gates in $(TRACE_DIR)/gate_duty.txt"
	@sram=$$(grep -c '^SRAM ' $(TRACE_DIR)/duty/workload.log || true); \
	  [ "$$sram" = 19 ] || { echo "gate-duty: $$sram SRAMs reported their clock edges, the design has 19"; exit 1; }
	@echo "gate-duty: every SRAM's clock edges equal its accesses"

# The sat_access run with a monitor bound into the register block, which checks every access that
# is performed in the cycle a saturation flag sets and fails unless a W1C of DONE, a STATUS read and
# a SAT_INFO read each met one. The RTL is copied from SAT_CYCLE_ROOT (the checkout by default).
SAT_CYCLE_ROOT ?= .
SAT_CYCLE_DIR = $(TRACE_DIR)/sat_same_cycle
sat-same-cycle:
	@[ -n "$(RTL_SOURCES)" ] || { echo "sat-same-cycle: no RTL sources (design.json)"; exit 1; }
	rm -rf $(SAT_CYCLE_DIR)
	mkdir -p $(SAT_CYCLE_DIR)
	cd $(SAT_CYCLE_ROOT) && cp --parents $(RTL_SOURCES) $(abspath $(SAT_CYCLE_DIR))/
	$(call bench_file_list,$(SAT_CYCLE_DIR),$(RTL_SOURCES),tests/trace/sat_same_cycle.sv,$(SAT_CYCLE_DIR)/files.f)
	@status=0; \
	timeout $(BENCH_RUN_SECONDS) $(call simulate_bench,$(SAT_CYCLE_DIR)/files.f,$(BENCH_TOP),+test=sat_access,$(SAT_CYCLE_DIR)/sat_access.log) || status=$$?; \
	grep '^sat_same_cycle: [0-9]' $(SAT_CYCLE_DIR)/sat_access.log; \
	if [ $$status != 0 ] || ! grep -q '^BENCH PASS' $(SAT_CYCLE_DIR)/sat_access.log; then \
	  grep -E 'BENCH FAIL|sat_same_cycle' $(SAT_CYCLE_DIR)/sat_access.log | tail -n 12; \
	  echo "sat-same-cycle: FAIL (exit $$status, log $(SAT_CYCLE_DIR)/sat_access.log)"; exit 1; \
	fi
	@echo "sat-same-cycle: every access in a flag's cycle behaved as the interface says"

# clock pin power that each gate saves at the workload, from the duty and the synthesized netlist
gate-estimate: synth gate-duty
	$(PYTHON) scripts/gate_estimate.py $(TRACE_DIR)/gate_duty.txt $(SYNTH_DIR)/$(TOP).v

test-checks:
	$(PYTHON) -m pytest -q -p no:cacheprovider scripts/test_checks.py tests/test_check_floorplan.py \
	  scripts/test_check_llr_span.py scripts/test_check_views.py scripts/test_check_clock_tree.py \
	  scripts/test_congestion_map.py scripts/test_bus_plan_table.py scripts/test_compare_traces.py \
	  scripts/test_gate_estimate.py scripts/test_clock_pairs.py scripts/test_lef_pins.py scripts/test_unit_sizes.py \
	  scripts/test_check_spares.py scripts/test_spare_fit.py

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model
	$(PYTHON) model/schedule.py
	$(PYTHON) model/make_cases.py --check

# static drop estimate of the placed design with the specification's macro powers
drop: place
	$(FLOW_RUN) run RUN_SCRIPT=$(abspath flow/pdn_drop.tcl)

# CI: every step runs, and the last line counts the steps that passed and failed
CI_STEPS ?= bench test-model test-checks ci-flow equiv early ci-own-checks l4-early

ci:
	@passed=0; failed=0; failed_steps=""; \
	for step in $(CI_STEPS); do \
	  echo "== ci step $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failed_steps="$$failed_steps $$step"; fi; \
	done; \
	[ -z "$$failed_steps" ] || echo "failed steps:$$failed_steps"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

ci-bench:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	signoff run signoff/$(TOP)_1200.toml -j $(THREADS) --only lock,design --out $(BUILD)/signoff-ci-1200
	signoff run signoff/$(TOP)_l4.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-ci-l4

ci-test-model: test-model
ci-test-checks: test-checks
ci-ci-flow: ci-flow
ci-equiv: equiv
ci-early: early
ci-l4-early:
	$(MAKE) --no-print-directory PART=l4 BUILD=$(BUILD)/l4 ci-flow early
	$(MAKE) --no-print-directory PART=l4 BUILD=$(BUILD)/l4 check-spares SPARE_STAGE=placed

ci-ci-own-checks: ci-flow
	$(MAKE) --no-print-directory check-llr check-fetch CHECK_NETLIST=$(PLACE_DIR)/placed.v
	$(MAKE) --no-print-directory check-slvt CHECK_DEF=$(PLACE_DIR)/placed.def
	$(MAKE) --no-print-directory check-reset-x
	$(MAKE) --no-print-directory check-scan-flush SCAN_NETLIST=$(PLACE_DIR)/placed.v \
	  SCAN_CHAINS=$(RESULTS)/scan_chains.txt
	$(MAKE) --no-print-directory gate-duty
	$(MAKE) --no-print-directory sat-same-cycle
	$(MAKE) --no-print-directory check-spares SPARE_STAGE=placed

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(STAMPS) $(PLACE_DIR) $(FINAL_DIR) $(VIEWS_DIR) $(EQUIV_DIR) $(EARLY_DIR)

# layout pictures of the placed and the routed design, and the map of the router's overflow
PICTURE_LEFS = $(CELL_LEFS)
picture_regions = $$($(PYTHON) -c 'import json, sys; regions = json.load(open(sys.argv[1]))["port_register_regions_um"]; \
	print(" ".join(f"port_registers_{name} " + " ".join(map(str, box)) for name, box in regions.items()))' \
	$(BUILD)/floorplan/floorplan.json)
picture_run = PICTURE_REGIONS="$(picture_regions)" \
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(1) PICTURE_OUT=$(BUILD_ABS)/pictures/$(2).png PICTURE_WIDTH=700 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

picture:
	mkdir -p $(BUILD)/pictures
	$(call picture_run,$(PLACE_DIR)/placed.def,placed)
	$(call picture_run,$(FINAL_DIR)/$(TOP).def,final)
	PICTURE_SPARES=$(abspath $(PLACE_DIR))/spare_plan.tcl $(call picture_run,$(FINAL_DIR)/$(TOP).def,spares)
	@# the router writes its congestion report only where global routing left an overflow
	@[ -f $(FLOW_WORK)/reports/asap7/$(TOP)/base/congestion.rpt ] || \
	  { echo "picture: no congestion report, so global routing left no overflow; no congestion map"; exit 0; }; \
	$(PYTHON) scripts/congestion_map.py $(FLOW_WORK)/reports/asap7/$(TOP)/base/congestion.rpt \
	  --floorplan $(BUILD)/floorplan/floorplan.json --def $(FINAL_DIR)/$(TOP).def --lef $(PICTURE_LEFS) \
	  --log $(FLOW_WORK)/logs/asap7/$(TOP)/base/5_1_grt.log --out $(BUILD)/pictures/congestion.png
