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
METAL_RTL_PATCH      ?= eco/revision_02.patch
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
# rest is copied from the new netlist as cells. Its gates are then mapped
# again onto the spare group's functions by a synthesis of the patch logic
# alone, and the patched base must equal the new netlist at every endpoint.
include flow/spare_mix.mk

METAL_PATCH_BASE  = $(METAL_BUILD)/patch
METAL_PATCH       = $(METAL_PATCH_BASE).txt
METAL_FULL_BASE   = $(METAL_BUILD)/patch_full
METAL_CONES       = $(METAL_BUILD)/cones
# An input port that the base left unread reaches the patch through this
# chain of spares, which is its port buffer and holds the data for hold
METAL_PORT_CHAIN  = $(addsuffix $(SPARE_CELL_SUFFIX),BUFx2 INVx2 INVx2 BUFx2)
METAL_SPARE_CELLS = $(addsuffix $(SPARE_CELL_SUFFIX),$(filter-out SDF%,$(foreach entry,$(SPARE_MIX),$(firstword $(subst :, ,$(entry))))))

.PHONY: metal-patch
metal-patch: $(METAL_PATCH)

$(eval $(call stamp,metal_patch,$(METAL_NETLIST) $(METAL_START_DIR)/6_final.v scripts/eco_patch.py \
  scripts/patch_cones.py tools/synth_cones.tcl flow/spare_mix.mk eco/metal.mk))

$(METAL_PATCH): $(STAMPS)/metal_patch.sha
	rm -f $@
	$(call derive_patch,$(METAL_FULL_BASE),$(METAL_NETLIST),$(METAL_START_DIR)/6_final.v,--ties)
	rm -rf $(METAL_CONES)
	mkdir -p $(METAL_CONES)
	$(PYTHON) scripts/patch_cones.py split --patch $(METAL_FULL_BASE).txt --liberty $(EQUIV_LIBS) \
	  --verilog $(METAL_CONES)/cones.v --map $(METAL_CONES)/cones.json
	if [ -f $(METAL_CONES)/cones.v ]; then \
	  $(call run_cone_synthesis,$(METAL_CONES)/cones.v,patch_cones,$(METAL_CONES)/mapped.v,$(METAL_SPARE_CELLS)) && \
	  $(PYTHON) scripts/patch_cones.py merge --patch $(METAL_FULL_BASE).txt --liberty $(EQUIV_LIBS) \
	    --map $(METAL_CONES)/cones.json --netlist $(METAL_CONES)/mapped.v --cells $(METAL_SPARE_CELLS) \
	    --start $(METAL_START_DIR)/6_final.v --port-chain $(METAL_PORT_CHAIN) --out $(METAL_BUILD)/remapped; \
	else \
	  cp $(METAL_FULL_BASE).txt $(METAL_BUILD)/remapped.txt; \
	fi
	$(call eco_patch_run,$(METAL_NETLIST),$(METAL_START_DIR)/6_final.v) --check $(METAL_BUILD)/remapped.txt \
	  --report $(METAL_PATCH_BASE)_check.json > $(METAL_PATCH_BASE)_check.log 2>&1 \
	  || { tail -20 $(METAL_PATCH_BASE)_check.log; exit 1; }
	tail -2 $(METAL_PATCH_BASE)_check.log
	cp $(METAL_BUILD)/remapped.txt $@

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
metal-eco: $(if $(BASE_RELEASE),check-base) $(METAL_GDS) $(METAL_DEF)
metal-rewire: $(METAL_RESULTS)/6_1_fill.odb

# ==============================================================================
# Proof and report
# ==============================================================================

# The revised block's netlist proved equal to the patched RTL by the
# equivalence checker, with the hints of that RTL's synthesis. The spare
# flops in use take their registers' names in the proof's copy of the
# netlist: with the spares' own names the checker found no relation between
# the registers and ended without a verdict.
METAL_EQUIV_DIR = $(METAL_BUILD)/equivalence

.PHONY: metal-equivalence
metal-equivalence: $(METAL_ODB) $(METAL_NETLIST)
	$(call equivalence_job,$(METAL_EQUIV_DIR),$(METAL_ODB),$(METAL_RTL_FILES),$(METAL_SYNTH),\
	  $(PYTHON) scripts/rename_spares.py $(METAL_LOG) $(METAL_EQUIV_DIR)/in/netlist.v)

# Spare groups by distance from the change's site, the registers that it
# works with, until every kind of the patch is held
METAL_SITE     ?= u_regs\.(hrdata_q\[4\]|irq\$$|irq_enable_q|irq_status_q|wdata_low_q|write_irq)
METAL_REACH_UM ?= 100

.PHONY: metal-reach
metal-reach: $(METAL_PATCH) $(METAL_START_DEF)
	$(PYTHON) scripts/metal_reach.py --def $(METAL_START_DEF) --patch $(METAL_PATCH) --site '$(METAL_SITE)' \
	  --reach $(METAL_REACH_UM) | tee $(METAL_BUILD)/reach.txt

# Spares in use, their loads' distance and the slack of their paths at each
# corner, one corner a session, on the revised block's extraction
METAL_PATHS_DIR = $(METAL_BUILD)/paths

.PHONY: metal-paths
METAL_SPEF = $(METAL_BUILD)/checks/extract/orpharion_sga.spef

metal-paths: $(METAL_DEF) $(METAL_SPEF)
	mkdir -p $(METAL_PATHS_DIR)
	for corner in SS TT FF; do \
	  DEF=$(METAL_DEF) SPEF=$(METAL_SPEF) SDC=$(FUNC_SDC) LEFS="$(CHECK_LEFS)" \
	    LIBS="$(call check_libs,$${corner})" $(OPENROAD) -exit -no_init -no_splash scripts/metal_paths.tcl \
	    > $(METAL_PATHS_DIR)/$$corner.txt 2>&1 || { tail -20 $(METAL_PATHS_DIR)/$$corner.txt; exit 1; }; \
	  echo "== $$corner"; grep -E '^SPARE' $(METAL_PATHS_DIR)/$$corner.txt; \
	done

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
# Base
# ==============================================================================

# A base rebuilt from an earlier release's RTL must give that release's final
# DEF byte for byte; BASE_HASHES holds its SHA-256 for each grade and outline
BASE_BLOCK = $(GRADE)-$(OUTLINE)

.PHONY: check-base
check-base: $(DEF_DIR)/6_final.def
	@[ -n "$(BASE_RELEASE)" ] || { echo "FAIL check-base needs BASE_RELEASE"; exit 1; }
	@expected=$$(awk '$$2 == "$(BASE_BLOCK)" { print $$1 }' $(BASE_HASHES)); \
	actual=$$(sha256sum < $< | cut -d' ' -f1); \
	[ -n "$$expected" ] || { echo "FAIL $(BASE_HASHES) has no block $(BASE_BLOCK)"; exit 1; }; \
	if [ "$$actual" = "$$expected" ]; then echo "base $(BASE_BLOCK) equals release $(BASE_RELEASE)'s final DEF"; \
	else echo "FAIL base $(BASE_BLOCK) differs from release $(BASE_RELEASE)'s final DEF: $$actual"; exit 1; fi

# ==============================================================================
# Sign-off
# ==============================================================================

# Each block's metal revision has a configuration of its own, which make
# gives the patched design description, its synthesis, the base's final DEF
# and the revision's DEF and GDS. METAL_SIGNOFF_ARGS passes more options,
# such as --only.
METAL_CONFIG       = signoff/orpharion_sga_metal$(if $(filter 850-ne,$(BASE_BLOCK)),,_$(if $(filter 850,$(GRADE)),$(OUTLINE),$(GRADE))).toml
METAL_SIGNOFF_VARS = -D design=$(METAL_JSON) -D synth=$(METAL_NETLIST) -D start=$(METAL_START_DEF) \
  -D def=$(METAL_DEF) -D gds=$(METAL_GDS)
METAL_SIGNOFF_ARGS ?=

.PHONY: metal-signoff
metal-signoff: $(METAL_GDS) $(METAL_DEF) $(METAL_NETLIST) $(METAL_JSON) $(METAL_START_DEF)
	signoff run $(METAL_CONFIG) $(METAL_SIGNOFF_VARS) --out $(METAL_BUILD)/signoff -j $(SIGNOFF_JOBS) $(METAL_SIGNOFF_ARGS)

# The patch back to release 1.6's RTL is written from the repository's
# history by this target, and committed with the RTL of record
BASE_1_6_COMMIT = b563fcf

.PHONY: base-patch
base-patch:
	{ echo "Release 1.6's RTL from the RTL of record, written by make base-patch (git diff -R $(BASE_1_6_COMMIT))"; \
	  git diff --no-color -R $(BASE_1_6_COMMIT) -- rtl; } > eco/base_1_6.patch

# The revision's abstract must equal its base's, whose own abstract the base
# level writes into the base build's hand-off folder
.PHONY: compare-metal-lef
compare-metal-lef: scripts/compare_lef.py
	$(MAKE) --no-print-directory $(BUILD)/handoff/orpharion_sga.lef SIGNOFF_LEVEL=base BASE_RELEASE=$(BASE_RELEASE)
	$(PYTHON) scripts/compare_lef.py $(BUILD)/handoff/orpharion_sga.lef $(METAL_BUILD)/handoff/orpharion_sga.lef

# Changed nets (red) and spares in use (yellow) over the revised layout, for
# the run record of the 850 MHz grade
METAL_PICTURE ?= runs/14_metal.png

.PHONY: metal-picture
metal-picture: $(METAL_DEF) $(METAL_START_DEF)
	$(PYTHON) scripts/metal_picture.py $(METAL_DEF) $(METAL_START_DEF) $(METAL_PICTURE) $(SPARE_LEFS)

# A spare flop in use stays outside the chains only while its SE is on its
# group's tie: with the first one's SE moved to scan_en the check must fail
SCAN_BAD = $(CHECKS_DIR)/scan_shift_bad

.PHONY: check-scan-shift-bad
check-scan-shift-bad: $(FINAL_NETLIST) $(NETLIST_LIBS) $(OWN_MODELS)
	mkdir -p $(SCAN_BAD)
	awk '/^ *SDFHx1_ASAP7_75t_L spare_g[0-9]+_sdfh_1 \(\.CLK\(/ && $$0 !~ /_low\)/ && !done {cell = 1} \
	  cell && /\.SE\(spare_g[0-9]+_low\)/ {sub(/\.SE\(spare_g[0-9]+_low\)/, ".SE(scan_en)"); cell = 0; done = 1} {print}' \
	  $(FINAL_NETLIST) > $(SCAN_BAD)/netlist.v
	! cmp -s $(FINAL_NETLIST) $(SCAN_BAD)/netlist.v || { echo "FAIL the netlist has no spare flop in use"; exit 1; }
	! $(PYTHON) $(CHECK_SCRIPTS)/scan_shift.py --netlist $(SCAN_BAD)/netlist.v $(foreach lib,$(NETLIST_LIBS),--liberty $(lib)) \
	  --cells $(CELL_MODELS) $(foreach model,$(OWN_MODELS),--model $(model)) --core-chains 15 --fabric-chains 1 \
	  --out $(SCAN_BAD) > $(SCAN_BAD).log 2>&1
	grep -E '^CHECK FAIL scan_shift: .*scan flops in no chain: 1 ' $(SCAN_BAD).log
