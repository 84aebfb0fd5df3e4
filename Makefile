# ------------------------------------------------------------------------------
# Makefile    Build, layout, checks and CI of orpharion_sga
# ------------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
OPENROAD  ?= openroad

# ==============================================================================
# Speed grade
# ==============================================================================

# Core clock in MHz. Each grade has its core period, its build folder, its
# design description and its sign-off configuration; 850 MHz is the default.
GRADE ?= 850
GRADE_PERIOD_PS_850  = 1176
GRADE_PERIOD_PS_1000 = 1000

# The SRAMs' power scales with the clock: 3.0 and 5.0 mW at 850 MHz
GRADE_MACRO_MW_850  = fakeram_256x128=3.0 fakeram7_256x256=5.0
GRADE_MACRO_MW_1000 = fakeram_256x128=3.53 fakeram7_256x256=5.88

CORE_PERIOD_PS = $(GRADE_PERIOD_PS_$(GRADE))
ifeq ($(CORE_PERIOD_PS),)
$(error no speed grade $(GRADE): the grades are 850 and 1000)
endif
export GRADE CORE_PERIOD_PS

# ==============================================================================
# Outline
# ==============================================================================

# The corner whose notch the L leaves to the parent: ne, the released
# outline of both grades, or nw, the derivative of the 850 MHz grade. The
# derivative has its own build folder, sign-off configuration and hand-off.
OUTLINE ?= ne
ifeq ($(filter ne nw,$(OUTLINE)),)
$(error no outline $(OUTLINE): the outlines are ne and nw)
endif
ifneq ($(OUTLINE)-$(GRADE),ne-$(GRADE))
ifneq ($(GRADE),850)
$(error the $(OUTLINE) outline is a derivative of the 850 MHz grade only)
endif
endif
export OUTLINE

# ==============================================================================
# Folders
# ==============================================================================

ifeq ($(GRADE)-$(OUTLINE),850-ne)
BUILD       = build
DESIGN_JSON = design.json
else ifeq ($(GRADE),850)
BUILD       = build/$(OUTLINE)
DESIGN_JSON = design.json
else
BUILD       = build/g$(GRADE)
DESIGN_JSON = build/g$(GRADE)/design.json
GRADE_JSON := $(shell mkdir -p build/g$(GRADE) && python3 scripts/grade_design.py design.json $(CORE_PERIOD_PS) $(DESIGN_JSON))
endif

SYNTH_DIR   = $(BUILD)/synth
FLOW_BUILD  = $(BUILD)/flow
STAMPS      = $(FLOW_BUILD)/stamps
DEF_DIR     = $(FLOW_BUILD)/def
REPORT_DIR  = $(FLOW_BUILD)/reports
EQUIV_DIR   = $(BUILD)/equivalence
ORFS_WORK   = $(abspath $(FLOW_BUILD)/orfs)
RESULTS     = $(ORFS_WORK)/results/asap7/orpharion_sga/base
ORFS_LOGS   = $(ORFS_WORK)/logs/asap7/orpharion_sga/base

FUNC_SDC    = constraints/orpharion_sga_func.sdc
SHIFT_SDC   = constraints/orpharion_sga_shift.sdc
NETLIST     = $(SYNTH_DIR)/orpharion_sga.v
RTL_FILES   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

$(SYNTH_DIR) $(STAMPS) $(DEF_DIR) $(REPORT_DIR) $(EQUIV_DIR)/in:
	mkdir -p $@

# ==============================================================================
# Content stamps
# ==============================================================================

# A stage reruns when the content of one of its inputs changed, not its date:
# each stamp is rewritten only when the hashes of its inputs differ.
.PHONY: FORCE
FORCE:

# $(1) stamp name, $(2) input files
define stamp
$(STAMPS)/$(1).sha: FORCE $(2) | $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# ==============================================================================
# Synthesis
# ==============================================================================

$(eval $(call stamp,synth,$(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk))

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha | $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(call run_synthesis,$(DESIGN_JSON),$(FUNC_SDC),$(SYNTH_DIR))

# ==============================================================================
# Layout stages
# ==============================================================================

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(abspath $(NETLIST))

# $(1) stage, $(2) database that it ends with, $(3) flow steps, $(4) guard
define stage
$(RESULTS)/$(2).odb: $(STAMPS)/$(1).sha
	$(ORFS) $(3)
	$(4)
	$(MAKE) --no-print-directory def-$(2)

.PHONY: $(1)
$(1): $(RESULTS)/$(2).odb
endef

# The guard stops the flow on an unconstrained endpoint, a register without
# a clock, a constraint that matches nothing, an illegal macro or an
# unconnected supply; the database of a stage that fails it is removed
GUARD_DIR = $(FLOW_BUILD)/guard
define guard
	mkdir -p $(GUARD_DIR)
	ODB=$(RESULTS)/$(1).odb SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) GUARD_DIR=$(GUARD_DIR) \
	  $(PNR_RUN) flow/check_placed.tcl > $(GUARD_DIR)/$(1).log 2>&1 \
	  || { grep -E 'FAULT|ERROR' $(GUARD_DIR)/$(1).log; rm -f $(RESULTS)/$(1).odb; exit 1; }
	! grep -E 'STA-0(349|363|366|471)' $(GUARD_DIR)/$(1).log $(ORFS_LOGS)/1_synth.log \
	  || { echo "constraints that match nothing"; rm -f $(RESULTS)/$(1).odb; exit 1; }
	grep 'Flow guard' $(GUARD_DIR)/$(1).log
endef

# Each stage leaves a DEF beside its database, for OpenROAD and sign-off
def-%: | $(DEF_DIR)
	ODB=$(RESULTS)/$*.odb DEF=$(DEF_DIR)/$*.def $(PNR_RUN) flow/write_def.tcl > $(DEF_DIR)/$*.log 2>&1 \
	  || { tail -20 $(DEF_DIR)/$*.log; exit 1; }

# Each stamp holds the SDC that its stage reads. The flow copies the
# constraints from stage to stage, so a stage skipped on an unchanged
# database would otherwise hand on the copy of an older SDC. The import
# writes the port hold margin of flow/cts.mk into its SDC.
$(RESULTS)/%.sdc: $(RESULTS)/%.odb ;

$(eval $(call stamp,import,$(NETLIST) $(FUNC_SDC) flow/config.mk flow/cts.mk))
$(eval $(call stamp,floorplan,$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc flow/config.mk flow/revision.tcl flow/floorplan.tcl \
  flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_finish.tcl flow/layer_rc.tcl))
$(eval $(call stamp,global_place,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/place.mk flow/spare_mix.mk \
  flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl))
$(eval $(call stamp,place,$(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc flow/place.mk flow/spare_mix.mk))
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl \
  $(FUNC_SDC)))
$(eval $(call stamp,global_route,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/route.mk))
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/route.mk))
$(eval $(call stamp,finish,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/route.mk))

$(eval $(call stage,import,1_synth,do-yosys do-1_synth))
$(eval $(call stage,floorplan,2_floorplan,do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,global_place,3_3_place_gp,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(call guard,3_3_place_gp)))
$(eval $(call stage,place,3_place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call stage,cts,4_cts,do-4_1_cts do-4_cts))
$(eval $(call stage,global_route,5_1_grt,do-5_1_grt))
$(eval $(call stage,route,5_route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage,finish,6_final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))

GDS = $(RESULTS)/6_final.gds

.PHONY: gds
gds: $(GDS)

$(GDS): $(RESULTS)/6_final.odb
	$(ORFS) do-gds

PLACED_ODB = $(RESULTS)/3_3_place_gp.odb
PLACED_DEF = $(DEF_DIR)/3_3_place_gp.def

# ==============================================================================
# Reports of the placed design
# ==============================================================================

# Any stage can be reported: make place-report REPORT_STAGE=3_place
REPORT_STAGE ?= 3_3_place_gp

.PHONY: place-report picture
place-report: $(RESULTS)/$(REPORT_STAGE).odb | $(REPORT_DIR)
	ODB=$(RESULTS)/$(REPORT_STAGE).odb SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) LAYER_RC=flow/layer_rc.tcl \
	  CONGESTION_REPORT=$(REPORT_DIR)/$(REPORT_STAGE)_congestion.rpt $(PNR_RUN) flow/report_timing.tcl \
	  > $(REPORT_DIR)/$(REPORT_STAGE)_timing.txt 2>&1 || { tail -20 $(REPORT_DIR)/$(REPORT_STAGE)_timing.txt; exit 1; }
	grep -E '^(wns|utilization|congestion)' $(REPORT_DIR)/$(REPORT_STAGE)_timing.txt

picture: $(DEF_DIR)/$(REPORT_STAGE).def | $(REPORT_DIR)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(DEF_DIR)/$(REPORT_STAGE).def \
	  IMAGE=$(REPORT_DIR)/$(REPORT_STAGE).png $(OPENROAD) -no_init -exit flow/picture.tcl > $(REPORT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/picture.log; exit 1; }

# Manhattan distances of the long data paths, for the floorplan's documents
.PHONY: floorplan-distances
floorplan-distances: $(DEF_DIR)/$(REPORT_STAGE).def | $(REPORT_DIR)
	$(PYTHON) scripts/floorplan_distances.py $< --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef | tee $(REPORT_DIR)/distances_$(REPORT_STAGE).txt

# ==============================================================================
# Spare cells
# ==============================================================================

# Spare groups counted in a stage's database against the groups that global
# placement listed, and drawn by unit over the placed block
SPARE_TABLE = $(ORFS_WORK)/reports/asap7/orpharion_sga/base/spare_groups.txt
SPARE_STAGE ?= 6_final
SPARE_LEFS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

.PHONY: spare-report spare-picture spare-coverage
spare-report: $(RESULTS)/$(SPARE_STAGE).odb | $(REPORT_DIR)
	ODB=$(RESULTS)/$(SPARE_STAGE).odb SPARE_TABLE=$(SPARE_TABLE) $(PNR_RUN) flow/spare_report.tcl \
	  > $(REPORT_DIR)/spares_$(SPARE_STAGE).txt 2>&1 || { tail -20 $(REPORT_DIR)/spares_$(SPARE_STAGE).txt; exit 1; }
	grep -E '^(u_|Spares)' $(REPORT_DIR)/spares_$(SPARE_STAGE).txt

spare-picture: $(DEF_DIR)/3_place.def | $(REPORT_DIR)
	$(PYTHON) scripts/spare_picture.py $< $(SPARE_TABLE) $(REPORT_DIR)/spares.png $(SPARE_LEFS)

# Share of the unit cells that have two group centres within each reach
# (Manhattan), for the stage's placed groups and for each count of
# SPARE_COUNTS clustered afresh from three starts
SPARE_REACH  ?= 9 20
SPARE_COUNTS ?= 72 96 108 120 132

spare-coverage: $(DEF_DIR)/$(SPARE_STAGE).def | $(REPORT_DIR)
	$(PYTHON) scripts/spare_coverage.py --def $< --table $(SPARE_TABLE) --lef $(SPARE_LEFS) \
	  --reach $(SPARE_REACH) --groups $(SPARE_COUNTS) | tee $(REPORT_DIR)/spare_coverage_$(SPARE_STAGE).txt

# ==============================================================================
# Checks
# ==============================================================================

.PHONY: check-floorplan check-floorplan-bad check-guard-bad equivalence early model bench

# The guard must fail on a copy of the placed design in which a register's
# clock is tied like a spare flop's
check-guard-bad: $(PLACED_ODB)
	mkdir -p $(GUARD_DIR)/bad
	ODB=$(PLACED_ODB) BAD_ODB=$(GUARD_DIR)/bad/tied_clock.odb $(PNR_RUN) tests/guard/tie_clock.tcl \
	  > $(GUARD_DIR)/bad/tie_clock.log 2>&1 || { tail -20 $(GUARD_DIR)/bad/tie_clock.log; exit 1; }
	! ODB=$(GUARD_DIR)/bad/tied_clock.odb SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) GUARD_DIR=$(GUARD_DIR)/bad \
	  $(PNR_RUN) flow/check_placed.tcl > $(GUARD_DIR)/bad/guard.log 2>&1
	grep -E '^FAULT: clock pin of u_regs\..* is tied by spare_g000_tie' $(GUARD_DIR)/bad/guard.log

check-floorplan: $(PLACED_DEF)
	$(OPENROAD) -python -exit -no_init scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --chains 15,1 --notch $(OUTLINE)

# The checker must be seen to fail on a damaged copy of the placed design
check-floorplan-bad: $(PLACED_DEF)
	$(PYTHON) tests/floorplan/damage_def.py $(PLACED_DEF) $(FLOW_BUILD)/bad.def $(OUTLINE)
	! $(OPENROAD) -python -exit -no_init scripts/check_floorplan.py --def $(FLOW_BUILD)/bad.def --config flow/config.mk \
	  --chains 15,1 --notch $(OUTLINE) > $(FLOW_BUILD)/bad.log 2>&1
	grep -E '^FAIL' $(FLOW_BUILD)/bad.log
	grep -qE '^FAIL  scan chains .*cross a domain' $(FLOW_BUILD)/bad.log
	grep -qE '^FAIL  pin sides .*cost_first on notch' $(FLOW_BUILD)/bad.log

EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach family,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# The equivalence checker refuses paths through links, so it runs in the
# folder that build/ points to.
# $(1) folder, $(2) database, $(3) RTL files, $(4) synthesis folder of the
# RTL, $(5) a command that edits the netlist's copy before the proof
define equivalence_job
	mkdir -p $(1)/in
	rm -rf $(1)/in/* $(1)/equivalence.log
	ODB=$(2) NETLIST=$(1)/in/netlist.v $(PNR_RUN) flow/write_netlist.tcl > $(1)/netlist.log 2>&1 \
	  || { tail -20 $(1)/netlist.log; exit 1; }
	$(5)
	cp -r $(4)/stages $(1)/in/stages
	$(call write_reference,$(1),$(3))
	sed -e "s|@LIBERTY@|$(shell echo $(EQUIV_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/equivalence.yaml.in > $(1)/job.yaml
	$(call run_equivalence,$$(realpath $(1)))
endef

equivalence: $(PLACED_ODB) | $(EQUIV_DIR)/in
	$(call equivalence_job,$(EQUIV_DIR),$(PLACED_ODB),$(RTL_FILES),$(SYNTH_DIR))

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

model:
	$(PYTHON) -m pytest -q model

# Every run of the testbench in the simulator, with the plusargs of the design
# description; a run passes when it exits with 0, so that no assertion of the
# RTL failed, and its last line is BENCH PASS
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' 2>/dev/null)
BENCH_DIR  = $(BUILD)/bench
BENCH_LIST = tb/files.f

bench: | $(BENCH_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	  $(call run_simulation,$(BENCH_LIST),sga_tb,$$(echo $$run | tr ',' ' ')) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "pass $$run"; else echo "FAIL $$run ($$log)"; failed=1; fi; \
	done; exit $$failed

$(BENCH_DIR):
	mkdir -p $@

# ==============================================================================
# Sign-off and CI
# ==============================================================================

# The block that the sign-off, the own checks and the hand-off judge
SIGNOFF_CONFIG = $(if $(filter 850-ne,$(GRADE)-$(OUTLINE)),signoff/orpharion_sga.toml,\
  signoff/orpharion_sga_$(if $(filter 850,$(GRADE)),$(OUTLINE),$(GRADE)).toml)
SIGNOFF_VARS   =
SIGNOFF_DESIGN = $(DESIGN_JSON)
FINAL_RESULT   = $(RESULTS)/6_final
FINAL_DEF      = $(DEF_DIR)/6_final.def
FINAL_SPEF     = $(CHECKS_DIR)/extract/orpharion_sga.spef
SIGNOFF_INPUTS = $(GDS) $(NETLIST)

include signoff/checks.mk
include flow/handoff.mk
include flow/grade_paths.mk
include tests/mutants/mutants.mk
include tests/mutants/links.mk
include tests/order/order.mk
include tests/reset_bypass/reset_bypass.mk
include tb/lanes.mk

# Picture of the signed-off block for the documents, at 0.45 um a pixel, one
# for each grade and outline
LAYOUT_PICTURE = doc/layout$(if $(filter 850,$(GRADE)),,_$(GRADE))$(if $(filter ne,$(OUTLINE)),,_$(OUTLINE)).png

.PHONY: layout-picture
layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(FINAL_DEF) | $(REPORT_DIR)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ RESOLUTION=0.45 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(REPORT_DIR)/layout_picture.log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/layout_picture.log; exit 1; }


# Both outlines side by side for the run record, from the committed pictures
OUTLINE_PICTURE = runs/13_outlines.png
PICTURE_FONT    = /usr/share/fonts/truetype/dejavu/DejaVuSansMono.ttf

.PHONY: outline-picture
outline-picture: doc/layout.png doc/layout_nw.png
	montage -font $(PICTURE_FONT) -label 'north-east, release 1.5' doc/layout.png \
	  -label 'north-west derivative' doc/layout_nw.png -tile 2x1 -geometry +8+8 -background black \
	  -fill white -pointsize 16 $(OUTLINE_PICTURE)

.PHONY: signoff ci clean

# The whole sign-off of the level, from the RTL to the GDS: the command's
# checks, then the project's own scripts, each a make target named in
# SIGNOFF_CHECKS. Both run to the end, and any failure fails the target.
# RELEASE=1 adds the release bars.
SIGNOFF_JOBS ?= 8
RELEASE      ?=

# The RAMs of the 1 GHz grade draw more than the macro power that the
# command's IR analysis assumes, so the project's own analysis judges that
# grade's supply drop as well
ifeq ($(GRADE),850)
SIGNOFF_CHECKS ?= own-checks
else
SIGNOFF_CHECKS ?= own-checks check-ir-drop
endif

signoff: $(SIGNOFF_INPUTS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) $(if $(RELEASE),--release) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Each check runs whatever the others gave; the last line counts them
CI_CHECKS = ci-signoff bench-lanes ci-grade-config model global_place equivalence early check-floorplan check-floorplan-bad check-guard-bad \
  ci-outline-nw ci-grade-1000 reset-bypass-proof reset-bypass-proof-bad

.PHONY: ci-signoff ci-grade-config signoff-validate
ci-signoff: $(SIGNOFF_DESIGN)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --only lock,design,bench,coverage,mutants -j 8

# Keys, types and limits of the level's or grade's configuration; nothing
# is run. The grade's design description is written when make reads this
# file, so it must exist by now.
signoff-validate:
	@[ -s $(DESIGN_JSON) ] || { echo "no design description $(DESIGN_JSON)"; exit 1; }
	signoff validate $(SIGNOFF_CONFIG)

# The north-west outline through global placement, its floorplan check and
# that check's failure on the damaged copy
.PHONY: ci-outline-nw
ci-outline-nw:
	$(MAKE) --no-print-directory global_place check-floorplan check-floorplan-bad OUTLINE=nw

ci-grade-config:
	$(MAKE) --no-print-directory signoff-validate GRADE=1000
	$(MAKE) --no-print-directory signoff-validate OUTLINE=nw

# The 1 GHz grade's base-layer build of the RTL of record through global
# placement, with the flow's guard
.PHONY: ci-grade-1000
ci-grade-1000:
	$(MAKE) --no-print-directory global_place GRADE=1000

ci:
	@passed=0; failed=0; failures=""; \
	for check in $(CI_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_BUILD) $(EQUIV_DIR)
