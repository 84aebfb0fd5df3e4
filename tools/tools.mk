# ------------------------------------------------------------------------------
# tools.mk    Tool commands and their options
# ------------------------------------------------------------------------------

THREADS ?= 4

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH_TOOL = gatesyn

# $(1) design description, $(2) constraints, $(3) output folder
define run_synthesis
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(THREADS) > $(3)/synth.log 2>&1 \
	  || { tail -20 $(3)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-9]|PROOF-001' $(3)/synth.log
endef

# $(1) Verilog of patch logic, $(2) its top, $(3) netlist to write, $(4)
# library cells allowed
run_cone_synthesis = { $(SYNTH_TOOL) tools/synth_cones.tcl $(1) $(2) $(3) $(4) > $(3).log 2>&1 \
  || { tail -20 $(3).log; false; }; } && grep -E 'FLOW-040|PROOF-001' $(3).log

# ==============================================================================
# Place and route
# ==============================================================================

# Runs the layout flow's stages, OpenROAD's scripts and hooks, and one-off
# scripts on its databases
PNR_TOOL = laypnr
PNR_EXE  = $(shell command -v $(PNR_TOOL))
PNR_RUN  = $(PNR_TOOL) -threads $(THREADS) -exit

# ==============================================================================
# Equivalence
# ==============================================================================

EQUIV_TOOL = eqcheck

# $(1) folder, $(2) RTL files; writes $(1)/in/reference.v without scan outputs
define write_reference
	$(SYNTH_TOOL) ref --top orpharion_sga \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(1)/in/reference.v $(2) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
endef

# $(1) folder holding job.yaml and in/
define run_equivalence
	cd $(1) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1; \
	  status=$$?; tail -5 equivalence.log; exit $$status
endef

# ==============================================================================
# Simulation
# ==============================================================================

SIM_TOOL = poppy

# $(1) file list, $(2) top, $(3) plusargs
define run_simulation
	$(SIM_TOOL) sim -f $(1) --top $(2) $(3)
endef
