# ------------------------------------------------------------------------------
# checks.mk    Own sign-off checks on the routed design
# ------------------------------------------------------------------------------

include tools/checks.mk

CHECKS_DIR   ?= $(BUILD)/checks
CHECK_SCRIPTS = signoff/checks

FINAL_ODB     = $(FINAL_RESULT).odb
FINAL_NETLIST = $(CHECKS_DIR)/final/orpharion_sga.v

# ==============================================================================
# Kit views and models
# ==============================================================================

NLDM    = $(PLATFORM_DIR)/lib/NLDM
MACROS  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))' 2>/dev/null)

# $(1) corner (SS, TT or FF): the cells of the three flavours and the macros
check_libs = $(foreach vt,LVT SLVT RVT,$(foreach family,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(NLDM)/asap7sc7p5t_$(family))) $(foreach macro,$(MACROS),$(NLDM)/$(macro).lib)

CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Corner names as the Liberty files spell them
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# Pins and functions are the same at every corner
NETLIST_LIBS = $(call check_libs,SS)

CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
OWN_MODELS  = sim/models/ICGx1_ASAP7_75t_L.sv $(foreach macro,$(MACROS),sim/models/$(macro).sv)

BENCH_TOP   = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(SIGNOFF_DESIGN)"))["bench"]["top"])' 2>/dev/null)
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIGNOFF_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
CORE_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(next(clock["period_ns"] for clock in json.load(open("$(SIGNOFF_DESIGN)"))["clocks"] if clock["port"] == "clk"))' 2>/dev/null)
CLOCK_ARGS     = $(shell $(PYTHON) -c 'import json; print(" ".join("--clock %s:%s" % (clock["port"], clock["period_ns"]) for clock in json.load(open("$(SIGNOFF_DESIGN)"))["clocks"]))' 2>/dev/null)

# ==============================================================================
# Limits
# ==============================================================================

START_UTILIZATION_PCT = 52
MAX_SKEW_PS           = 80
SKEW_CORNERS          = ss tt ff
MAX_SLVT_PCT          = 28
MIN_GATED_PCT         = 90
MAX_IDLE_PCT          = 15
MAX_NEAR_PCT          = 60
MAX_IR_DROP_PCT       = 2.5

# The sign-off's power check runs at the typical corner, and the
# specification names no other
POWER_CORNER = TT

# Supply of that corner, and the macros' power in the drop analysis at the
# speed grade's clock
IR_SUPPLY_V = 0.7
IR_MACRO_MW = $(GRADE_MACRO_MW_$(GRADE))
IR_SOURCES  = signoff/orpharion_sga.bumps_$(OUTLINE).toml

# ==============================================================================
# Final netlist
# ==============================================================================

$(FINAL_NETLIST): $(FINAL_ODB) $(CHECK_SCRIPTS)/final_netlist.tcl
	mkdir -p $(dir $@)
	ODB=$(FINAL_ODB) NETLIST=$@ $(PNR_RUN) $(CHECK_SCRIPTS)/final_netlist.tcl > $(dir $@)netlist.log 2>&1 \
	  || { tail -20 $(dir $@)netlist.log; exit 1; }

# The finish stage writes the DEF itself; this only restores a lost copy
$(DEF_DIR)/6_final.def: $(RESULTS)/6_final.odb
	$(MAKE) --no-print-directory def-6_final

# ==============================================================================
# Final parasitics
# ==============================================================================

# The checks, the power split, grade-paths and the hand-off read one SPEF,
# extracted from the final DEF as the sign-off extracts it. The finish stage's
# own SPEF reads about 10% more capacitance from the same rules, which cost
# 12 ps of setup at SS, so none of them reads it.
$(FINAL_SPEF): $(FINAL_DEF) $(CHECK_LEFS) flow/handoff_spef.tcl
	mkdir -p $(dir $@)
	LEFS="$(CHECK_LEFS)" DEF=$(FINAL_DEF) RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$@ \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 flow/handoff_spef.tcl > $(dir $@)spef.log 2>&1 \
	  || { tail -20 $(dir $@)spef.log; exit 1; }
	grep -E 'RCX-0443' $(dir $@)spef.log

# ==============================================================================
# Checks
# ==============================================================================

# $(1) value read from the design description, $(2) what it is
define require
	@[ -n "$(strip $(1))" ] || { echo "$(DESIGN_JSON) gives no $(2)"; exit 1; }
endef

# $(1) check name, $(2) command, $(3) log name if not the check's. The log
# goes to build/checks/NAME.log, its figures and verdict to the console. A
# check passes only on a zero exit and its own CHECK PASS line.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(or $(3),$(1)).log
	$(2) > $(CHECKS_DIR)/$(or $(3),$(1)).log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|CHECK) ' $(CHECKS_DIR)/$(or $(3),$(1)).log; \
	  [ $$status -eq 0 ] && grep -q '^CHECK PASS $(1)$$' $(CHECKS_DIR)/$(or $(3),$(1)).log
endef

.PHONY: check-scan-shift check-xprop-reset check-l-utilization check-core-skew check-slvt-share \
  check-gated-flops check-power-ratio own-checks

check-scan-shift: $(FINAL_NETLIST) $(NETLIST_LIBS) $(OWN_MODELS)
	$(call run_check,scan_shift,SIM='$(CHECK_SIM)' $(PYTHON) $(CHECK_SCRIPTS)/scan_shift.py \
	  --netlist $(FINAL_NETLIST) $(foreach lib,$(NETLIST_LIBS),--liberty $(lib)) --cells $(CELL_MODELS) \
	  $(foreach model,$(OWN_MODELS),--model $(model)) --core-chains 15 --fabric-chains 1 \
	  --out $(CHECKS_DIR)/scan_shift)

check-xprop-reset: $(FINAL_NETLIST) $(OWN_MODELS)
	$(call require,$(CLOCK_ARGS),clocks)
	$(call run_check,xprop_reset,SIM='$(CHECK_SIM)' $(PYTHON) $(CHECK_SCRIPTS)/xprop_reset.py \
	  --source $(FINAL_NETLIST) $(foreach model,$(OWN_MODELS),--source $(model)) --cells $(CELL_MODELS) \
	  $(CLOCK_ARGS) --out $(CHECKS_DIR)/xprop_reset)

# The target is the starting utilization, so it is judged on the placed
# design, before the clock tree and hold repair add their buffers
check-l-utilization: $(PLACED_DEF) $(CHECK_LEFS)
	$(call run_check,l_utilization,$(PYTHON) $(CHECK_SCRIPTS)/l_utilization.py --def $(PLACED_DEF) \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --corner $(OUTLINE) --target $(START_UTILIZATION_PCT))

# The layout extracts one set of parasitics, so every corner reads the same SPEF
check-core-skew: $(FINAL_DEF) $(FINAL_SPEF) $(FUNC_SDC) $(CHECK_LEFS) \
  $(foreach corner,$(SKEW_CORNERS),$(call check_libs,$(call upper,$(corner))))
	$(call run_check,core_skew,DEF=$(FINAL_DEF) LEFS="$(CHECK_LEFS)" SDC=$(FUNC_SDC) OPENROAD=$(OPENROAD) \
	  CORNERS="$(SKEW_CORNERS)" MAX_SKEW_PS=$(MAX_SKEW_PS) \
	  $(foreach corner,$(SKEW_CORNERS),LIBS_$(corner)="$(call check_libs,$(call upper,$(corner)))" SPEF_$(corner)=$(FINAL_SPEF)) \
	  $(OPENROAD) -exit -no_init -no_splash $(CHECK_SCRIPTS)/core_skew.tcl)

check-slvt-share: $(FINAL_DEF)
	$(call run_check,slvt_share,$(PYTHON) $(CHECK_SCRIPTS)/slvt_share.py --def $(FINAL_DEF) --max $(MAX_SLVT_PCT))

check-gated-flops: $(FINAL_NETLIST) $(NETLIST_LIBS)
	$(call run_check,gated_flops,$(PYTHON) $(CHECK_SCRIPTS)/gated_flops.py --netlist $(FINAL_NETLIST) \
	  $(foreach lib,$(NETLIST_LIBS),--liberty $(lib)) --min $(MIN_GATED_PCT))

# ==============================================================================
# Power of the bench runs
# ==============================================================================

# Plusargs of bench run $(1) in the design description besides its name and
# the core period (the nearfield run's frame period at 1 GHz)
bench_comma := ,
CHECK_RUNS  = $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(SIGNOFF_DESIGN)"))["bench"]["plusargs"]))' 2>/dev/null)
bench_extra = $(filter-out +test=% +period_ns=%,$(subst $(bench_comma), ,$(filter +test=$(1) \
  +test=$(1)$(bench_comma)%,$(CHECK_RUNS))))

# Activity of the power window of one bench run on the final netlist
$(CHECKS_DIR)/power/%.vcd: $(FINAL_NETLIST) $(OWN_MODELS) $(BENCH_FILES) $(SIGNOFF_DESIGN) \
  $(CHECK_SCRIPTS)/activity.py $(CHECK_SCRIPTS)/vcd_window.py
	$(call require,$(BENCH_FILES),bench files)
	$(call require,$(CORE_PERIOD_NS),period of clk)
	@echo " $(CHECK_RUNS) " | grep -qE -- ' [+]test=$*[ ,]' || { echo "$(SIGNOFF_DESIGN) has no bench run +test=$*"; exit 1; }
	$(call run_check,activity,SIM_BENCH='$(CHECK_BENCH)' $(PYTHON) $(CHECK_SCRIPTS)/activity.py \
	  --netlist $(FINAL_NETLIST) --cells $(CELL_MODELS) $(foreach model,$(OWN_MODELS),--model $(model)) \
	  $(foreach file,$(BENCH_FILES),--bench $(file)) --top $(BENCH_TOP) \
	  --plusargs '$(strip +test=$* +period_ns=$(CORE_PERIOD_NS) $(call bench_extra,$*))' \
	  --vcd $@ --out $(CHECKS_DIR)/power/$*,activity_$*)

# Power of that window with the extracted parasitics. The activity check
# dumps the design under its wrapper module, activity_window.
$(CHECKS_DIR)/power/%.rpt: $(CHECKS_DIR)/power/%.vcd $(FINAL_DEF) $(FINAL_SPEF) $(FUNC_SDC) $(CHECK_LEFS) \
  $(call check_libs,$(POWER_CORNER)) $(CHECK_SCRIPTS)/power_report.tcl
	$(call run_check,power_report,RUN=$* ACTIVITY=$< SCOPE=activity_window/$(BENCH_TOP)/dut DEF=$(FINAL_DEF) \
	  LEFS="$(CHECK_LEFS)" LIBS="$(call check_libs,$(POWER_CORNER))" SPEF=$(FINAL_SPEF) SDC=$(FUNC_SDC) \
	  REPORT=$@ $(OPENROAD) -exit -no_init -no_splash $(CHECK_SCRIPTS)/power_report.tcl,power_$*)

POWER_RUNS = workload idle nearfield

.SECONDARY: $(foreach run,$(POWER_RUNS),$(CHECKS_DIR)/power/$(run).vcd)

check-power-ratio: $(foreach run,$(POWER_RUNS),$(CHECKS_DIR)/power/$(run).rpt)
	$(call run_check,power_ratio,$(PYTHON) $(CHECK_SCRIPTS)/power_ratio.py \
	  --full $(CHECKS_DIR)/power/workload.rpt --idle $(CHECKS_DIR)/power/idle.rpt \
	  --near $(CHECKS_DIR)/power/nearfield.rpt --max-idle $(MAX_IDLE_PCT) --max-near $(MAX_NEAR_PCT))

# ==============================================================================
# Static IR drop
# ==============================================================================

# Drop of both rails with the workload run's power and the macros at
# IR_MACRO_MW, fed at the [power] sources of IR_SOURCES. Not one of the own
# checks: the sign-off command measures the drop at 850 MHz, and a grade
# lists this one in SIGNOFF_CHECKS.
IR_INPUTS = $(CHECKS_DIR)/power/workload.vcd $(FINAL_DEF) $(FINAL_SPEF) $(FUNC_SDC) $(CHECK_LEFS) \
  $(call check_libs,$(POWER_CORNER)) flow/layer_rc.tcl $(CHECK_SCRIPTS)/ir_drop.tcl $(CHECK_SCRIPTS)/feed_points.py

# $(1) feed points, $(2) output folder
ir_drop = ACTIVITY=$(CHECKS_DIR)/power/workload.vcd SCOPE=activity_window/$(BENCH_TOP)/dut DEF=$(FINAL_DEF) \
  LEFS="$(CHECK_LEFS)" LIBS="$(call check_libs,$(POWER_CORNER))" SPEF=$(FINAL_SPEF) SDC=$(FUNC_SDC) \
  LAYER_RC=flow/layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) SOURCES=$(1) MACRO_MW="$(IR_MACRO_MW)" \
  SUPPLY_V=$(IR_SUPPLY_V) MAX_IR_DROP_PCT=$(MAX_IR_DROP_PCT) PYTHON=$(PYTHON) OUT=$(2) \
  $(OPENROAD) -exit -no_init -no_splash $(CHECK_SCRIPTS)/ir_drop.tcl

.PHONY: check-ir-drop check-ir-drop-bad

check-ir-drop: $(IR_INPUTS) $(IR_SOURCES)
	$(call run_check,ir_drop,$(call ir_drop,$(IR_SOURCES),$(CHECKS_DIR)/ir_drop))

# The check must fail with each rail fed at its first point alone
IR_BAD = $(CHECKS_DIR)/ir_drop_bad

check-ir-drop-bad: $(IR_INPUTS) $(IR_SOURCES)
	mkdir -p $(IR_BAD)
	sed -E 's/^(sources\.(VDD|VSS) = \[\[[^]]*\]).*/\1]/' $(IR_SOURCES) > $(IR_BAD)/sources.toml
	[ "$$($(PYTHON) $(CHECK_SCRIPTS)/feed_points.py $(IR_BAD)/sources.toml | wc -l)" -eq 2 ]
	! $(call ir_drop,$(IR_BAD)/sources.toml,$(IR_BAD)) > $(IR_BAD).log 2>&1
	grep -E '^(FIGURE|CHECK) ' $(IR_BAD).log
	grep -qE '^CHECK FAIL ir_drop: (VDD|VSS) drops' $(IR_BAD).log

# Split of the three runs by unit and clock-tree level, for the run records.
# Not a check: it reads the same inputs as the power reports.
$(CHECKS_DIR)/power/%.csv: $(CHECKS_DIR)/power/%.vcd $(FINAL_DEF) $(FINAL_SPEF) $(FUNC_SDC) $(CHECK_LEFS) \
  $(call check_libs,$(POWER_CORNER)) scripts/power_split.tcl
	ACTIVITY=$< SCOPE=activity_window/$(BENCH_TOP)/dut DEF=$(FINAL_DEF) LEFS="$(CHECK_LEFS)" \
	  LIBS="$(call check_libs,$(POWER_CORNER))" SPEF=$(FINAL_SPEF) SDC=$(FUNC_SDC) OUT=$@ \
	  $(OPENROAD) -exit -no_init -no_splash scripts/power_split.tcl > $(@:.csv=_split.log) 2>&1 \
	  || { tail -20 $(@:.csv=_split.log); exit 1; }

.PHONY: power-split
SPLIT_RUNS = workload nearfield idle

power-split: $(foreach run,$(SPLIT_RUNS),$(CHECKS_DIR)/power/$(run).csv) scripts/power_split.py
	$(PYTHON) scripts/power_split.py $(foreach run,$(SPLIT_RUNS),$(run)=$(CHECKS_DIR)/power/$(run).csv) \
	  | tee $(CHECKS_DIR)/power/split.txt

# Placed cells by origin and hold buffers by stage and path, for the run
# records. Not a check.
.PHONY: placed-cells
placed-cells: $(DEF_DIR)/1_synth.def $(DEF_DIR)/4_cts.def $(FINAL_DEF) scripts/placed_cells.py
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/placed_cells.py $(DEF_DIR)/1_synth.def $(DEF_DIR)/4_cts.def $(FINAL_DEF) \
	  | tee $(CHECKS_DIR)/placed_cells.txt

# ==============================================================================
# All checks
# ==============================================================================

# Target, log name and the figures that the summary shows
OWN_CHECKS = check-scan-shift:scan_shift:scan_chains_shifted \
             check-xprop-reset:xprop_reset:xprop_unknown_outputs \
             check-l-utilization:l_utilization:l_utilization_pct \
             check-core-skew:core_skew:core_skew_ps \
             check-slvt-share:slvt_share:slvt_share_pct \
             check-gated-flops:gated_flops:gated_flops_pct \
             check-power-ratio:power_ratio:power_ratio_

# Every check runs whatever the others gave. A check without a verdict line
# (a missing input, a crash) counts as failed.
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@summary=$(CHECKS_DIR)/summary.txt; : > $$summary.new; passed=0; failed=0; \
	for entry in $(OWN_CHECKS); do \
	  IFS=: read -r target name figure <<< "$$entry"; \
	  console=$(CHECKS_DIR)/$$name.console; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target 2>&1 | tee $$console; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  figures=$$(grep -E "^FIGURE $$figure" $$console | cut -d' ' -f2- | paste -sd ' ' -); \
	  if [ $$status -eq 0 ] && grep -q "^CHECK PASS $$name$$" $$console; then \
	    verdict=PASS; reason=""; passed=$$((passed + 1)); \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	    reason=$$(grep -E '^CHECK FAIL' $$console | tail -1 | sed 's/^CHECK FAIL //'); \
	    [ -n "$$reason" ] || reason="no verdict: $$(grep -E 'Error|No rule|missing' $$console | head -1)"; \
	  fi; \
	  printf '%-4s  %-14s  %-44s  %6s s  %s\n' $$verdict $$name "$${figures:-no figure}" $$seconds "$$reason" >> $$summary.new; \
	done; \
	echo "$$passed passed, $$failed failed" >> $$summary.new; \
	mv $$summary.new $$summary; \
	echo; cat $$summary; \
	[ $$failed -eq 0 ]
