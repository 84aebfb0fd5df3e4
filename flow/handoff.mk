# ------------------------------------------------------------------------------
# handoff.mk    Views of the routed block for chip integration
# ------------------------------------------------------------------------------
#
# make handoff writes into $(BUILD)/handoff, from the routed block and the
# power check's runs; doc/integration.rst describes every file. The checks
# of the hand-off are check-handoff-sdc and check-handoff-lef, each with a
# -bad target that must see it fail on a bad input in tests/handoff/.
# compare-handoff-lef compares the abstracts of the two speed grades.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(FLOW_BUILD)/handoff
HANDOFF      = $(HANDOFF_DIR)/orpharion_sga
HANDOFF_SDC  = $(HANDOFF_WORK)/orpharion_sga_views.sdc
HANDOFF_POWER_DIR = $(HANDOFF_DIR)/power

STA ?= sta

# Corners of the Liberty models and of the stand-alone SDC, modes of the SDC
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES   = func shift
# Corners at which the SDC check compares slacks: setup and hold sign-off
HANDOFF_CHECK_CORNERS = ss ff
# Largest difference of a worst slack between the hand-off SDC and the
# signed-off SDC, in ps
HANDOFF_SDC_TOLERANCE = 2

HANDOFF_LAYOUT = $(HANDOFF).gds $(HANDOFF).odb $(HANDOFF).def $(HANDOFF).lef $(HANDOFF).v $(HANDOFF)_pg.v \
                 $(HANDOFF).spef
HANDOFF_LIBS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)_$(corner).lib)
HANDOFF_SDCS   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)_$(mode)_$(corner).sdc))
HANDOFF_POWER  = $(foreach run,$(POWER_RUNS),$(HANDOFF_POWER_DIR)/$(run).rpt $(HANDOFF_POWER_DIR)/$(run).vcd) \
                 $(HANDOFF_POWER_DIR)/summary.rst
HANDOFF_VIEWS  = $(HANDOFF_LAYOUT) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_POWER)

.PHONY: handoff check-handoff check-handoff-sdc check-handoff-sdc-bad check-handoff-lef check-handoff-lef-bad

handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@cd $(HANDOFF_DIR) && find . -type f | sort | xargs ls -l

# The hand-off's checks and their bad inputs; each runs whatever the others gave
check-handoff:
	@status=0; for check in check-handoff-lef check-handoff-lef-bad check-handoff-sdc check-handoff-sdc-bad; do \
	  echo "=== $$check"; $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

$(HANDOFF_DIR) $(HANDOFF_WORK) $(HANDOFF_POWER_DIR):
	mkdir -p $@

# ==============================================================================
# Layout views
# ==============================================================================

$(HANDOFF).gds: $(FINAL_RESULT).gds | $(HANDOFF_DIR)
	cp $< $@

# The database as the layout tool wrote it, and its DEF for other tools
$(HANDOFF).odb: $(FINAL_RESULT).odb | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF).def: $(FINAL_DEF) | $(HANDOFF_DIR)
	cp $< $@

# Netlists without and with supply pins, and the abstract with the notch
# keep-outs taken out of the session's copy of the database
$(HANDOFF).v $(HANDOFF)_pg.v $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/notch.txt &: $(FINAL_RESULT).odb \
  flow/handoff_views.tcl | $(HANDOFF_DIR) $(HANDOFF_WORK)
	ODB=$< LEF=$(HANDOFF_WORK)/abstract.lef NOTCH=$(HANDOFF_WORK)/notch.txt NETLIST=$(HANDOFF).v \
	  NETLIST_PG=$(HANDOFF)_pg.v $(PNR_RUN) flow/handoff_views.tcl \
	  > $(HANDOFF_WORK)/views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }

# The L footprint as an OVERLAP polygon
$(HANDOFF).lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/notch.txt scripts/handoff_lef.py | $(HANDOFF_DIR)
	$(PYTHON) scripts/handoff_lef.py --lef $(HANDOFF_WORK)/abstract.lef --notch $(HANDOFF_WORK)/notch.txt --out $@

# The own checks' extraction of the routed DEF, made as the sign-off extracts
# it (signoff/checks.mk). It is copied, not extracted again, because the
# extractor writes the time of day into the SPEF's *DATE line.
$(HANDOFF).spef: $(FINAL_SPEF) | $(HANDOFF_DIR)
	cp $< $@

# ==============================================================================
# Stand-alone constraints
# ==============================================================================

# Each mode's signed-off SDC is read in a session of its own at each corner,
# on the routed DEF with the hand-off's parasitics, and written out with the
# clock arrivals at its reference pins; the sessions run side by side, one
# thread each, at most THREADS at once
HANDOFF_EVALS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                  $(HANDOFF_WORK)/sdc_$(mode)_$(corner).sdc $(HANDOFF_WORK)/sdc_$(mode)_$(corner).txt))

$(HANDOFF_EVALS) &: $(FINAL_DEF) $(HANDOFF).spef $(FUNC_SDC) $(SHIFT_SDC) $(CHECK_LEFS) flow/handoff_sdc.tcl scripts/read_routed.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(call check_libs,$(call upper,$(corner)))) | $(HANDOFF_WORK)
	$(call require,$(MACROS),macros)
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do echo $$mode $$corner; done; done | \
	  env -u LAYOUT_SHIFT_PATHS LEFS="$(CHECK_LEFS)" DEF=$(FINAL_DEF) SPEF=$(HANDOFF).spef \
	  SDC_func=$(FUNC_SDC) SDC_shift=$(SHIFT_SDC) WORK=$(HANDOFF_WORK) OPENROAD=$(OPENROAD) \
	  $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(call check_libs,$(call upper,$(corner)))") \
	  xargs -P $(THREADS) -n 2 sh -c 'eval "libs=\"\$$LIBS_$$2\" sdc=\"\$$SDC_$$1\""; \
	    echo "evaluating $$sdc at $$2"; \
	    LIBS="$$libs" SDC=$$sdc WRITTEN=$$WORK/sdc_$$1_$$2.sdc ARRIVALS=$$WORK/sdc_$$1_$$2.txt \
	      $$OPENROAD -exit -no_init -no_splash -threads 1 flow/handoff_sdc.tcl > $$WORK/sdc_$$1_$$2.log 2>&1 \
	    || { tail -20 $$WORK/sdc_$$1_$$2.log; rm -f $$WORK/sdc_$$1_$$2.sdc $$WORK/sdc_$$1_$$2.txt; exit 255; }' _
	! grep -E 'STA-0(349|363|366|471)|not found' $(HANDOFF_WORK)/sdc_*.log || { echo "constraints that match nothing"; exit 1; }

# $(1) mode, $(2) corner
define handoff_sdc
$(HANDOFF)_$(1)_$(2).sdc: $(HANDOFF_WORK)/sdc_$(1)_$(2).sdc $(HANDOFF_WORK)/sdc_$(1)_$(2).txt scripts/handoff_sdc.py \
  | $(HANDOFF_DIR)
	$(PYTHON) scripts/handoff_sdc.py --written $(HANDOFF_WORK)/sdc_$(1)_$(2).sdc \
	  --arrivals $(HANDOFF_WORK)/sdc_$(1)_$(2).txt --mode $(1) --corner $(2) \
	  --source $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC)) --out $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# write_timing_model counts the input driving cell into every arc of the
# model, and the top adds its own driver again. The timing views are
# therefore written from a copy of the functional SDC without its
# set_driving_cell lines.
$(HANDOFF_SDC): $(FUNC_SDC) | $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# ==============================================================================
# Timing views
# ==============================================================================

HANDOFF_MACROS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))' 2>/dev/null)

# $(1) corner (SS, TT or FF): the cells of the three flavours and the macros.
# The SRAMs have a typical view only, which every corner reads.
handoff_libs = $(foreach vt,LVT SLVT RVT,$(foreach family,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family))) \
  $(foreach macro,$(HANDOFF_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# One session a corner: with several corners loaded, the fast model takes
# the slow corner's clock-to-output delays.
# $(1) corner as the view is named, $(2) as the Liberty files spell it
define timing_view
$(HANDOFF)_$(1).lib: $(FINAL_RESULT).odb $(HANDOFF).spef $(HANDOFF_SDC) flow/handoff_timing.tcl \
  $(call handoff_libs,$(2)) | $(HANDOFF_DIR) $(HANDOFF_WORK)
	@[ -n "$(HANDOFF_MACROS)" ] || { echo "$(DESIGN_JSON) gives no macros"; exit 1; }
	ODB=$(FINAL_RESULT).odb SPEF=$(HANDOFF).spef SDC=$(HANDOFF_SDC) LIBS="$(call handoff_libs,$(2))" \
	  LIBRARY=orpharion_sga_$(1) LIBERTY=$$@ $(PNR_RUN) flow/handoff_timing.tcl \
	  > $(HANDOFF_WORK)/timing_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing_$(1).log; exit 1; }
	! grep -E 'STA-0(349|363|366|471)' $(HANDOFF_WORK)/timing_$(1).log || { echo "constraints that match nothing"; exit 1; }
endef

$(eval $(call timing_view,ss,SS))
$(eval $(call timing_view,tt,TT))
$(eval $(call timing_view,ff,FF))

# ==============================================================================
# Power of the bench runs
# ==============================================================================

# The power check's reports and the activity each one read, as that check
# made them (signoff/checks.mk), and one table of the three
$(HANDOFF_POWER_DIR)/%.rpt: $(CHECKS_DIR)/power/%.rpt | $(HANDOFF_POWER_DIR)
	cp $< $@

$(HANDOFF_POWER_DIR)/%.vcd: $(CHECKS_DIR)/power/%.vcd | $(HANDOFF_POWER_DIR)
	cp $< $@

$(HANDOFF_POWER_DIR)/summary.rst: $(foreach run,$(POWER_RUNS),$(CHECKS_DIR)/power/$(run).rpt \
  $(CHECKS_DIR)/power/$(run).vcd) scripts/handoff_power.py | $(HANDOFF_POWER_DIR) $(HANDOFF_WORK)
	$(call require,$(CORE_PERIOD_NS),period of clk)
	$(PYTHON) scripts/handoff_power.py $(foreach run,$(POWER_RUNS),\
	  --run $(run):$(CHECKS_DIR)/power/$(run).rpt:$(CHECKS_DIR)/activity_$(run).log) \
	  --basis $(firstword $(POWER_RUNS)) --corner $(POWER_CORNER) --period-ns $(CORE_PERIOD_NS) \
	  --out $@ > $(HANDOFF_WORK)/power.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/power.log; exit 1; }
	cat $@

# ==============================================================================
# Checks of the hand-off
# ==============================================================================

# --corner NAME=LIB,LIB,.. of the check's script, for corner $(1)
handoff_empty :=
handoff_space := $(handoff_empty) $(handoff_empty)
handoff_comma := ,
handoff_check_libs = --corner $(1)=$(subst $(handoff_space),$(handoff_comma),$(strip $(call check_libs,$(call upper,$(1)))))

# Each hand-off SDC in a fresh timing session on the hand-off netlist and
# SPEF, against the signed-off SDC read with the tree built in a fresh session
# on the routed DEF and the same SPEF, as the power and skew checks read it
HANDOFF_CHECK_DESIGN = --netlist $(HANDOFF).v --def $(HANDOFF).def \
  --lefs $(subst $(handoff_space),$(handoff_comma),$(strip $(CHECK_LEFS))) --spef $(HANDOFF).spef \
  --sta $(STA) --openroad $(OPENROAD) --script flow/handoff_slack.tcl

check-handoff-sdc: $(HANDOFF).v $(HANDOFF).def $(HANDOFF).spef $(FUNC_SDC) $(SHIFT_SDC) $(CHECK_LEFS) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
    $(HANDOFF)_$(mode)_$(corner).sdc $(HANDOFF_WORK)/sdc_$(mode)_$(corner).txt)) \
  scripts/handoff_check_sdc.py flow/handoff_slack.tcl
	$(call run_check,handoff_sdc,$(PYTHON) scripts/handoff_check_sdc.py $(HANDOFF_CHECK_DESIGN) \
	  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call handoff_check_libs,$(corner))) \
	  --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) --handoff '$(HANDOFF)_{mode}_{corner}.sdc' \
	  --database '$(HANDOFF_WORK)/sdc_{mode}_{corner}.txt' --tolerance $(HANDOFF_SDC_TOLERANCE) \
	  --jobs $(THREADS) --out $(CHECKS_DIR)/handoff_sdc)

# The check must fail on a hand-off SDC that names a port the block lacks
HANDOFF_BAD_SDC  = tests/handoff/bad_port.sdc
HANDOFF_BAD_PORT = disp_redy

check-handoff-sdc-bad: $(HANDOFF).v $(HANDOFF).def $(HANDOFF).spef $(FUNC_SDC) $(CHECK_LEFS) $(HANDOFF_BAD_SDC) \
  scripts/handoff_check_sdc.py flow/handoff_slack.tcl
	@mkdir -p $(CHECKS_DIR)
	! $(PYTHON) scripts/handoff_check_sdc.py $(HANDOFF_CHECK_DESIGN) $(call handoff_check_libs,ss) \
	  --mode func=$(FUNC_SDC) --handoff $(HANDOFF_BAD_SDC) --tolerance $(HANDOFF_SDC_TOLERANCE) --jobs $(THREADS) \
	  --out $(CHECKS_DIR)/handoff_sdc_bad > $(CHECKS_DIR)/handoff_sdc_bad.log 2>&1
	grep -E '^(UNMATCHED|CHECK) ' $(CHECKS_DIR)/handoff_sdc_bad.log
	grep -qE '^CHECK FAIL handoff_sdc: .*unmatched.*$(HANDOFF_BAD_PORT)' $(CHECKS_DIR)/handoff_sdc_bad.log

# The abstract against the routed DEF: notch free, L footprint, pin edges,
# supply pins on the M9 straps
check-handoff-lef: $(HANDOFF).lef $(HANDOFF).def scripts/handoff_check_lef.py
	$(call run_check,handoff_lef,$(PYTHON) scripts/handoff_check_lef.py --lef $(HANDOFF).lef --def $(HANDOFF).def)

# The check must fail on an abstract whose notch is closed, without the
# footprint, and with a pin on the notch's edge. The north-west outline's
# copy is mirrored from the north-east one, with its own supply pins.
ifeq ($(OUTLINE),ne)
HANDOFF_BAD_LEF = tests/handoff/bad_notch.lef
else
HANDOFF_BAD_LEF = $(CHECKS_DIR)/bad_notch_$(OUTLINE).lef

$(HANDOFF_BAD_LEF): tests/handoff/bad_notch.lef $(HANDOFF).lef tests/handoff/mirror_lef.py
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/handoff/mirror_lef.py tests/handoff/bad_notch.lef $(HANDOFF).lef $@
endif

check-handoff-lef-bad: $(HANDOFF).def $(HANDOFF_BAD_LEF) scripts/handoff_check_lef.py
	@mkdir -p $(CHECKS_DIR)
	! $(PYTHON) scripts/handoff_check_lef.py --lef $(HANDOFF_BAD_LEF) --def $(HANDOFF).def \
	  > $(CHECKS_DIR)/handoff_lef_bad.log 2>&1
	grep -E '^(OBS-IN-NOTCH|OVERLAP|PIN-OFF-EDGE|CHECK) ' $(CHECKS_DIR)/handoff_lef_bad.log
	grep -q '^CHECK FAIL handoff_lef: OBS shapes overlap the notch.*; no OVERLAP outline.*; 1 signal pin shapes are not on the west or south edge (irq ' \
	  $(CHECKS_DIR)/handoff_lef_bad.log

# ==============================================================================
# Abstracts of the two speed grades
# ==============================================================================

# Both grades share the floorplan and the pins, so the parent can take
# either abstract. Footprint, pins and pin shapes must be equal; the
# obstructions follow each grade's own routing and are only counted.
COMPARE_LEF_FIRST  ?= build/handoff/orpharion_sga.lef
COMPARE_LEF_SECOND ?= build/g1000/handoff/orpharion_sga.lef

# Two outlines share the signal pins but not the straps, so their supply
# pins are compared by name: COMPARE_LEF_ARGS=--supplies-by-name
COMPARE_LEF_ARGS ?=

.PHONY: compare-handoff-lef compare-handoff-lef-bad

compare-handoff-lef: scripts/compare_lef.py
	$(PYTHON) scripts/compare_lef.py $(COMPARE_LEF_ARGS) $(COMPARE_LEF_FIRST) $(COMPARE_LEF_SECOND)

# The comparison must fail on a copy of the first abstract with one shape
# of irq moved along the south edge by a track of M5
COMPARE_LEF_BAD = $(CHECKS_DIR)/compare_lef_bad

compare-handoff-lef-bad: scripts/compare_lef.py
	mkdir -p $(CHECKS_DIR)
	awk '/^ *PIN irq$$/ {pin = 1} pin && $$1 == "RECT" && !moved {$$2 += 0.48; $$4 += 0.48; moved = 1} \
	  /^ *END irq$$/ {pin = 0} {print}' $(COMPARE_LEF_FIRST) > $(COMPARE_LEF_BAD).lef
	! cmp -s $(COMPARE_LEF_FIRST) $(COMPARE_LEF_BAD).lef
	! $(PYTHON) scripts/compare_lef.py $(COMPARE_LEF_ARGS) $(COMPARE_LEF_FIRST) $(COMPARE_LEF_BAD).lef > $(COMPARE_LEF_BAD).log 2>&1
	grep -E '^(DIFF|LEF COMPARE) ' $(COMPARE_LEF_BAD).log
	grep -qx 'LEF COMPARE FAIL 1 pin with other shapes (irq)' $(COMPARE_LEF_BAD).log
