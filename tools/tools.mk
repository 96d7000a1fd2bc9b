# Tools of the flow and their command lines, included by the Makefile

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# layout: OpenROAD-flow-scripts runs every step in laypnr
export OPENROAD_EXE := $(shell command -v $(LAYOUT_TOOL))
layout_tool_found = $(if $(OPENROAD_EXE),,$(error $(LAYOUT_TOOL) is not on PATH))

# the metal-only change's per-net layer range, by the router's own command
export ECO_NET_LAYERS_HOOK := $(abspath tools/eco_net_layers.tcl)

# the routed-database timing ECO's setup repair, with the router's own options
export ROUTE_ECO_REPAIR_HOOK := $(abspath tools/route_eco_repair.tcl)

# synthesis: $(call synthesize,OUT_DIR,FILE_LIST,SDC)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(SYNTH_VT) > $(1)/synth.log 2>&1

# spare-cell patch, flops as SDFHx1 with SE and SI low; the make target goes into the netlist's
# first line: $(call synthesize_spare_patch,OUT_DIR,SOURCE,NETLIST[,SDC])
synthesize_spare_patch = $(SYNTH_TOOL) tools/spare_patch.tcl $(1) $(2) $(3) $@ $(4) > $(1)/synth.log 2>&1

# the timing estimate's summary line from the synthesis log: $(call synthesis_summary,OUT_DIR)
synthesis_summary = grep -h "FLOW-040" $(1)/synth.log

# equivalence reference: $(call equiv_reference,OUT_FILE,FILE_LIST,LIBERTY_FILES)
equiv_reference = $(SYNTH_TOOL) ref --top $(TOP) --threads $(THREADS) $(foreach lib,$(3),--lib $(lib)) \
	--remove-port scan_out --findings $(1).findings -o $(1) -F $(2)

# equivalence job, written into the folder where it runs: $(call equiv_job,JOB,CLOCKS,LIBERTY_FILES,WALL_SECONDS)
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['ref/$(TOP).v', 'ref/$(TOP).v.boxes']"; \
  echo "  - ['net/$(TOP).v', 'ref/$(TOP).v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(3)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(eval) ,$(comma) ,$(strip $(2)))]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(4)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; } > $(1)
endef
comma := ,
equiv_run = $(EQUIV_TOOL) --config $(1)

# simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# one bench run with its plusargs, four states, no timing checks, one thread:
# $(call simulate_bench,FILE_LIST,TOP,PLUSARGS,LOG)
simulate_bench = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify --threads 1 --build-threads 1 $(3) > $(4) 2>&1

# ECO proof: the release's synthesized netlist with the patch against the patched RTL's, register by
# register (or in MODE, such as settled, which frees the registers), in the folder where it runs:
# $(call eco_equiv_job,JOB,CLOCKS,LIBERTY_FILES,WALL_SECONDS[,MODE])
define eco_equiv_job
{ echo "input_paths:"; \
  echo "  - ['in/new.v']"; \
  echo "  - ['in/patched.v']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(3)))]"; \
  echo "mode: $(or $(5),strict)"; \
  echo "clock: [$(subst $(eval) ,$(comma) ,$(strip $(2)))]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(4)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; } > $(1)
endef

# exit 0 when equal, 1 with the differing endpoints in DIFFERENCES (INSTANCE/PIN a line), else 2:
# $(call eco_equiv_run,JOB,DIFFERENCES)
eco_equiv_run = status=0; $(EQUIV_TOOL) --config $(1) > equiv.out 2>&1 || status=$$?; \
	tail -n 3 equiv.out; $(PYTHON) $(abspath tools/equiv_differences.py) report.json $$status $(2)
