# ------------------------------------------------------------------------------
# eco.mk    Functional ECO of release 1.3 on the routed block
# ------------------------------------------------------------------------------

# The frozen design is release 1.2: rtl/, the constraints and flow/ as they
# stand rebuild its routed block, which is the ECO's start. The ECO's RTL is
# a copy of rtl/ with eco/rtl.patch applied.
ECO_BUILD = $(BUILD)/eco
ECO_RTL   = $(ECO_BUILD)/rtl
ECO_JSON  = $(ECO_BUILD)/design.json

# ==============================================================================
# Patched RTL
# ==============================================================================

.PHONY: eco-rtl
eco-rtl: $(ECO_JSON)

$(ECO_JSON): eco/rtl.patch design.json tb/files.f $(wildcard rtl/*.sv)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	patch --quiet --batch -p1 -d $(ECO_BUILD) < eco/rtl.patch
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [f.replace("rtl/", "$(ECO_RTL)/", 1) if f.startswith("rtl/") else f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@.new
	sed 's|^rtl/|$(ECO_RTL)/|' tb/files.f > $(ECO_BUILD)/files.f
	mv $@.new $@

# The testbench's runs on the patched RTL
.PHONY: eco-bench
eco-bench: $(ECO_JSON)
	$(MAKE) --no-print-directory bench BENCH_LIST=$(ECO_BUILD)/files.f BENCH_DIR=$(ECO_BUILD)/bench \
	  DESIGN_JSON=$(ECO_JSON)

# ==============================================================================
# Synthesis of the patched RTL
# ==============================================================================

ECO_SYNTH     = $(ECO_BUILD)/synth
ECO_NETLIST   = $(ECO_SYNTH)/orpharion_sga.v
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL)/%,$(wildcard rtl/*.sv))

$(ECO_RTL_FILES): $(ECO_JSON) ;

$(eval $(call stamp,eco_synth,$(ECO_JSON) $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	$(call run_synthesis,$(ECO_JSON),$(FUNC_SDC),$(ECO_SYNTH))

# ==============================================================================
# Start
# ==============================================================================

# The start is the routed block of release 1.2 (released at commit dc8ba64),
# rebuilt by the stages of the main Makefile from the committed RTL,
# constraints and flow settings.
.PHONY: start
start: $(GDS)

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

# The finish stage writes the start's netlist beside its database
$(RESULTS)/6_final.v: $(RESULTS)/6_final.odb ;

$(eval $(call stamp,eco_layout,$(RESULTS)/6_final.odb $(RESULTS)/5_route.sdc $(ECO_PATCH) eco/apply_patch.tcl \
  flow/config.mk flow/route.mk))

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco_layout.sha
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_START_ODB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc ECO_PATCH=$(abspath $(ECO_PATCH)) \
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
eco-paths: $(ECO_DEF) $(ECO_ODB) $(DEF_DIR)/6_final.def $(ECO_PATCH)
	@for corner in $(ECO_PATH_CORNERS); do \
	  for level in start eco; do \
	    if [ $$level = start ]; then def=$(DEF_DIR)/6_final.def; spef=$(RESULTS)/6_final.spef; \
	    else def=$(ECO_DEF); spef=$(ECO_RESULTS)/6_final.spef; fi; \
	    DEF=$$def SPEF=$$spef SDC=$(FUNC_SDC) LEFS="$(CHECK_LEFS)" PATCH=$(ECO_PATCH) CORNER=$$corner \
	      LIBS="$$(if [ $$corner = SS ]; then echo '$(call check_libs,SS)'; else echo '$(call check_libs,FF)'; fi)" \
	      $(OPENROAD) -exit -no_init -no_splash eco/report_paths.tcl > $(ECO_BUILD)/paths_$${level}_$$corner.txt 2>&1 \
	      || { tail -20 $(ECO_BUILD)/paths_$${level}_$$corner.txt; exit 1; }; \
	    sed -n "s/^PATHS /$$level /p" $(ECO_BUILD)/paths_$${level}_$$corner.txt; \
	  done; \
	done
