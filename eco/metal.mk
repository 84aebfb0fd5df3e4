# ------------------------------------------------------------------------------
# metal.mk    Metal-only ECO on a routed base
# ------------------------------------------------------------------------------

METAL_BUILD = $(BUILD)/metal

# ==============================================================================
# Base
# ==============================================================================

# The base defaults to this build's own routed block. Another base, of either
# grade, is given by the folder of its routed results (6_final.odb,
# 6_final.sdc, 5_route.sdc, 6_final.v, 6_final.spef) and its final DEF.
METAL_START     ?= $(RESULTS)
METAL_START_DEF ?= $(DEF_DIR)/6_final.def
METAL_START_DIR  = $(abspath $(METAL_START))

# ==============================================================================
# Patched RTL
# ==============================================================================

# The default change is the revision test of the qualification
METAL_RTL_PATCH      ?= tests/cases/revision_02.patch
METAL_BENCH_PLUSARGS ?= +revision=02

$(eval $(call patched_rtl,METAL,metal,$(METAL_BUILD),$(METAL_RTL_PATCH),$(METAL_BENCH_PLUSARGS)))
$(eval $(call stamp,metal_synth,$(METAL_JSON) $(METAL_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk))

.PHONY: metal-bench
metal-bench: $(METAL_JSON) $(METAL_LIST)
	$(MAKE) --no-print-directory bench BENCH_LIST=$(METAL_LIST) BENCH_DIR=$(METAL_BUILD)/bench DESIGN_JSON=$(METAL_JSON)

# ==============================================================================
# Patch
# ==============================================================================

# Pins that only change constant are moved between tie cells first, and the
# rest is copied from the new netlist as cells, which must find spares
METAL_PATCH_BASE = $(METAL_BUILD)/patch
METAL_PATCH      = $(METAL_PATCH_BASE).txt

.PHONY: metal-patch
metal-patch: $(METAL_PATCH)

$(eval $(call stamp,metal_patch,$(METAL_NETLIST) $(METAL_START_DIR)/6_final.v scripts/eco_patch.py))

$(METAL_PATCH): $(STAMPS)/metal_patch.sha
	$(call derive_patch,$(METAL_PATCH_BASE),$(METAL_NETLIST),$(METAL_START_DIR)/6_final.v,--ties)

# ==============================================================================
# Rewiring
# ==============================================================================

# The rewiring writes the fill stage's database of flow variant metal, and the
# flow's own finish steps write the final database, parasitics, reports and
# GDS from it. The base's database is copied beside the variant, since the
# flow reads only from inside its results.
METAL_RESULTS    = $(ORFS_WORK)/results/asap7/orpharion_sga/metal
METAL_LOG        = $(ORFS_WORK)/logs/asap7/orpharion_sga/metal/6_metal.log
METAL_START_COPY = $(ORFS_WORK)/results/asap7/orpharion_sga/metal_start
METAL_ODB        = $(METAL_RESULTS)/6_final.odb
METAL_GDS        = $(METAL_RESULTS)/6_final.gds
METAL_DEF        = $(METAL_BUILD)/def/6_final.def
METAL_ORFS       = $(subst FLOW_VARIANT=base,FLOW_VARIANT=metal,$(ORFS))

$(eval $(call stamp,metal_layout,$(METAL_START_DIR)/6_final.odb $(METAL_START_DIR)/6_final.sdc \
  $(METAL_START_DIR)/5_route.sdc $(METAL_PATCH) eco/metal_rewire.tcl eco/patch_lines.tcl flow/config.mk flow/route.mk))

define metal_copy_start
	rm -rf $(METAL_START_COPY)
	mkdir -p $(METAL_START_COPY) $(METAL_RESULTS)
	cp $(METAL_START_DIR)/6_final.odb $(METAL_START_DIR)/6_final.sdc $(METAL_START_COPY)/
endef

# $(1) patch, $(2) log name, $(3) database to write
metal_rewire = METAL_START_ODB=../metal_start/6_final.odb METAL_START_SDC=../metal_start/6_final.sdc \
  METAL_PATCH=$(abspath $(1)) METAL_OUT=$(abspath $(3)) \
  $(METAL_ORFS) run RUN_SCRIPT=$(abspath eco/metal_rewire.tcl) RUN_LOG_NAME_STEM=$(2) > /dev/null

$(METAL_RESULTS)/6_1_fill.odb: $(STAMPS)/metal_layout.sha
	rm -f $@
	$(metal_copy_start)
	$(call metal_rewire,$(METAL_PATCH),6_metal,$@) || { tail -30 $(METAL_LOG); rm -f $@; exit 1; }
	cp $(METAL_START_DIR)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(METAL_START_DIR)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	grep '^METAL ' $(METAL_LOG)
	test -f $@

$(METAL_ODB): $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_ORFS) do-6_final.sdc do-6_report

$(METAL_GDS): $(METAL_ODB)
	$(METAL_ORFS) do-gds

$(METAL_DEF): $(METAL_ODB)
	$(call final_def,$(METAL_ODB))

.PHONY: metal-eco metal-rewire
metal-eco: $(METAL_GDS) $(METAL_DEF)
metal-rewire: $(METAL_RESULTS)/6_1_fill.odb

# ==============================================================================
# Damaged patches
# ==============================================================================

# The patch check must reject the metal patch with its first moved pin tied
# to the wrong value, and the rewiring must stop on a cell that has no spare
# of its kind before it routes anything
METAL_BAD = $(METAL_BUILD)/bad

.PHONY: metal-patch-bad
metal-patch-bad: $(METAL_PATCH)
	mkdir -p $(METAL_BAD)
	sed "0,/^end .* 1'b[01]$$/{/^end .* 1'b[01]$$/{s/1'b0$$/1'bX/; s/1'b1$$/1'b0/; s/1'bX$$/1'b1/}}" $< > $(METAL_BAD)/flipped.txt
	! cmp -s $< $(METAL_BAD)/flipped.txt || { echo "FAIL the metal patch moves no pin to a constant"; exit 1; }
	if $(call eco_patch_run,$(METAL_NETLIST),$(METAL_START_DIR)/6_final.v) --check $(METAL_BAD)/flipped.txt \
	  > $(METAL_BAD)/flipped.log 2>&1; then echo "FAIL the check passed the flipped patch"; exit 1; fi
	grep -m1 -E '^  differs after patch' $(METAL_BAD)/flipped.log | sed 's/^ */flipped: /'
	printf 'cell eco_1 AO33x2_ASAP7_75t_L\n' > $(METAL_BAD)/no_spare.txt
	$(metal_copy_start)
	if $(call metal_rewire,$(METAL_BAD)/no_spare.txt,6_metal_bad,$(METAL_BAD)/no_spare.odb); then \
	  echo "FAIL the rewiring took a cell without a spare"; exit 1; fi
	grep -m1 'no spare' $(dir $(METAL_LOG))6_metal_bad.log

# ==============================================================================
# Sign-off
# ==============================================================================

# The whole sign-off of the qualification in a folder of its own.
# METAL_SIGNOFF_ARGS passes more options, such as --only.
METAL_SIGNOFF_ARGS ?=

.PHONY: metal-signoff
metal-signoff: $(METAL_GDS) $(METAL_DEF) $(METAL_NETLIST) $(METAL_JSON) $(METAL_START_DEF)
	signoff run signoff/orpharion_sga_metal.toml -D design=$(METAL_JSON) -D synth=$(METAL_NETLIST) \
	  -D start=$(METAL_START_DEF) -D def=$(METAL_DEF) -D gds=$(METAL_GDS) \
	  --out $(METAL_BUILD)/signoff -j $(SIGNOFF_JOBS) $(METAL_SIGNOFF_ARGS)
