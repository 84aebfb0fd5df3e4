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
