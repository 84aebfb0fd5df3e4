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
# Patched RTL
# ==============================================================================

# A copy of rtl/ with a patch applied (patch -p1 from the repository's root),
# with its design description, file list and synthesis.
# $(1) variable prefix, $(2) target prefix, $(3) folder, $(4) patch, $(5)
# plusargs added to every bench run of the design description
define patched_rtl
$(1)_RTL       = $(3)/rtl
$(1)_JSON      = $(3)/design.json
$(1)_LIST      = $(3)/files.f
$(1)_SYNTH     = $(3)/synth
$(1)_NETLIST   = $(3)/synth/orpharion_sga.v
$(1)_RTL_FILES = $$(patsubst rtl/%,$(3)/rtl/%,$$(wildcard rtl/*.sv))

.PHONY: $(2)-rtl $(2)-synth
$(2)-rtl: $(3)/design.json
$(2)-synth: $(3)/synth/orpharion_sga.v

$(3)/design.json: $(4) $(RECORD_JSON) tb/files.f $$(wildcard rtl/*.sv)
	rm -rf $(3)/rtl
	mkdir -p $(3)
	cp -r rtl $(3)/rtl
	patch --quiet --batch -p1 -d $(3) < $(4)
	$(PYTHON) scripts/patched_design.py $(RECORD_JSON) $(3)/rtl $$@.new --plusargs "$(5)"
	sed 's|^rtl/|$(3)/rtl/|' tb/files.f > $(3)/files.f
	mv $$@.new $$@

$$($(1)_RTL_FILES) $(3)/files.f: $(3)/design.json ;

$(3)/synth/orpharion_sga.v: $(STAMPS)/$(2)_synth.sha
	rm -rf $(3)/synth
	mkdir -p $(3)/synth
	$$(call run_synthesis,$(3)/design.json,$(FUNC_SDC),$(3)/synth)
endef

ECO_RTL_PATCH ?=

ifeq ($(strip $(ECO_RTL_PATCH)),)

ECO_JSON    = design.json
ECO_LIST    = tb/files.f
ECO_NETLIST = $(NETLIST)

.PHONY: eco-rtl eco-synth
eco-rtl: $(ECO_JSON)
eco-synth: $(ECO_NETLIST)

else

$(eval $(call patched_rtl,ECO,eco,$(ECO_BUILD),$(ECO_RTL_PATCH),))
$(eval $(call stamp,eco_synth,$(ECO_JSON) $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk))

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
  $(ECO_START_DIR)/5_route.sdc $(ECO_PATCH) eco/apply_patch.tcl eco/patch_lines.tcl flow/config.mk flow/route.mk))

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

# $(1) database; the recipe writes the target DEF and a log beside it
define final_def
	mkdir -p $(dir $@)
	ODB=$(1) DEF=$@ $(PNR_RUN) flow/write_def.tcl > $(dir $@)6_final.log 2>&1 \
	  || { tail -20 $(dir $@)6_final.log; exit 1; }
endef

$(ECO_DEF): $(ECO_ODB)
	$(call final_def,$(ECO_ODB))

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
