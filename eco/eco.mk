# ------------------------------------------------------------------------------
# eco.mk    Functional ECO of the RTL on a routed start
# ------------------------------------------------------------------------------

# The ECO implements rtl/, or a copy of it with ECO_RTL_PATCH applied, on a
# routed start whose cells stay where they are
ECO_BUILD = $(BUILD)/eco

# ==============================================================================
# Start
# ==============================================================================

# The start defaults to this build's own routed block. Release 1.3 is the
# ECO on release 1.2's block, built from its release commit in another clone
# (ECO_START=CLONE/build/flow/orfs/results/asap7/orpharion_sga/base and
# ECO_START_DEF=CLONE/build/flow/def/6_final.def).
# The start's folder must hold 6_final.odb, 6_final.sdc, 5_route.sdc,
# 6_final.v and 6_final.spef.
ECO_START     ?= $(RESULTS)
ECO_START_DEF ?= $(DEF_DIR)/6_final.def
ECO_START_DIR  = $(abspath $(ECO_START))

.PHONY: start
start: $(ECO_START_DIR)/6_final.odb $(ECO_START_DEF)

# ==============================================================================
# RTL
# ==============================================================================

ECO_RTL_PATCH ?=

ifeq ($(strip $(ECO_RTL_PATCH)),)

ECO_JSON    = design.json
ECO_LIST    = tb/files.f
ECO_NETLIST = $(NETLIST)

.PHONY: eco-rtl eco-synth
eco-rtl: $(ECO_JSON)
eco-synth: $(ECO_NETLIST)

else

# A copy of rtl/ with the patch applied (patch -p1 from the repository's root)
ECO_RTL     = $(ECO_BUILD)/rtl
ECO_JSON    = $(ECO_BUILD)/design.json
ECO_LIST    = $(ECO_BUILD)/files.f
ECO_SYNTH   = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH)/orpharion_sga.v

.PHONY: eco-rtl
eco-rtl: $(ECO_JSON)

$(ECO_JSON): $(ECO_RTL_PATCH) design.json tb/files.f $(wildcard rtl/*.sv)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	patch --quiet --batch -p1 -d $(ECO_BUILD) < $(ECO_RTL_PATCH)
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [f.replace("rtl/", "$(ECO_RTL)/", 1) if f.startswith("rtl/") else f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@.new
	sed 's|^rtl/|$(ECO_RTL)/|' tb/files.f > $(ECO_LIST)
	mv $@.new $@

ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL)/%,$(wildcard rtl/*.sv))

$(ECO_RTL_FILES) $(ECO_LIST): $(ECO_JSON) ;

$(eval $(call stamp,eco_synth,$(ECO_JSON) $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	$(call run_synthesis,$(ECO_JSON),$(FUNC_SDC),$(ECO_SYNTH))

endif

# The testbench's runs on the ECO's RTL
.PHONY: eco-bench
eco-bench: $(ECO_JSON) $(ECO_LIST)
	$(MAKE) --no-print-directory bench BENCH_LIST=$(ECO_LIST) BENCH_DIR=$(ECO_BUILD)/bench DESIGN_JSON=$(ECO_JSON)

# ==============================================================================
# Layout ECO
# ==============================================================================

# The ECO is a variant of the flow: it starts from the start's final
# database, and the flow's own finish steps write its database, parasitics,
# reports and GDS.
ECO_RESULTS = $(ORFS_WORK)/results/asap7/orpharion_sga/eco
ECO_PATCH   = $(ECO_BUILD)/patch.txt
ECO_ODB     = $(ECO_RESULTS)/6_final.odb
ECO_GDS     = $(ECO_RESULTS)/6_final.gds
ECO_DEF     = $(ECO_BUILD)/def/6_final.def
ECO_ORFS    = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ORFS))

# The flow reads databases only from inside its results, so the start's
# database and constraints are copied beside the ECO's variant
ECO_START_COPY = $(ORFS_WORK)/results/asap7/orpharion_sga/eco_start

# The finish stage writes the start's netlist and parasitics beside its database
$(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb ;

$(eval $(call stamp,eco_layout,$(ECO_START_DIR)/6_final.odb $(ECO_START_DIR)/6_final.sdc \
  $(ECO_START_DIR)/5_route.sdc $(ECO_PATCH) eco/apply_patch.tcl flow/config.mk flow/route.mk))

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco_layout.sha
	rm -rf $(ECO_START_COPY)
	mkdir -p $(ECO_START_COPY) $(ECO_RESULTS)
	cp $(ECO_START_DIR)/6_final.odb $(ECO_START_DIR)/6_final.sdc $(ECO_START_COPY)/
	cp $(ECO_START_DIR)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_START_ODB=../eco_start/6_final.odb ECO_START_SDC=../eco_start/6_final.sdc ECO_PATCH=$(abspath $(ECO_PATCH)) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/apply_patch.tcl) RUN_LOG_NAME_STEM=5_eco > /dev/null \
	  || { tail -30 $(ORFS_WORK)/logs/asap7/orpharion_sga/eco/5_eco.log; rm -f $@; exit 1; }
	grep '^ECO ' $(ORFS_WORK)/logs/asap7/orpharion_sga/eco/5_eco.log
	test -f $@

$(ECO_ODB): $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_GDS): $(ECO_ODB)
	$(ECO_ORFS) do-gds

$(ECO_DEF): $(ECO_ODB)
	mkdir -p $(dir $@)
	ODB=$(ECO_ODB) DEF=$@ $(PNR_RUN) flow/write_def.tcl > $(dir $@)6_final.log 2>&1 \
	  || { tail -20 $(dir $@)6_final.log; exit 1; }

.PHONY: eco
eco: $(ECO_GDS) $(ECO_DEF)

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/5_route.odb

# ==============================================================================
# Slack of the changed endpoints
# ==============================================================================

# The patch's endpoints in the start and in the ECO's block, with the final
# extraction, at the slow and the fast corner, each in a session of its own
ECO_PATH_CORNERS = SS FF

.PHONY: eco-paths
eco-paths: $(ECO_DEF) $(ECO_ODB) $(ECO_START_DEF) $(ECO_START_DIR)/6_final.spef $(ECO_PATCH)
	@for corner in $(ECO_PATH_CORNERS); do \
	  for level in start eco; do \
	    if [ $$level = start ]; then def=$(ECO_START_DEF); spef=$(ECO_START_DIR)/6_final.spef; \
	    else def=$(ECO_DEF); spef=$(ECO_RESULTS)/6_final.spef; fi; \
	    DEF=$$def SPEF=$$spef SDC=$(FUNC_SDC) LEFS="$(CHECK_LEFS)" PATCH=$(ECO_PATCH) CORNER=$$corner \
	      LIBS="$$(if [ $$corner = SS ]; then echo '$(call check_libs,SS)'; else echo '$(call check_libs,FF)'; fi)" \
	      $(OPENROAD) -exit -no_init -no_splash eco/report_paths.tcl > $(ECO_BUILD)/paths_$${level}_$$corner.txt 2>&1 \
	      || { tail -20 $(ECO_BUILD)/paths_$${level}_$$corner.txt; exit 1; }; \
	    sed -n "s/^PATHS /$$level /p" $(ECO_BUILD)/paths_$${level}_$$corner.txt; \
	  done; \
	done
