# ------------------------------------------------------------------------------
# patch.mk    ECO patch of the routed start from the new synthesis
# ------------------------------------------------------------------------------

START_NETLIST ?= $(ECO_START_DIR)/6_final.v
ECO_PATCH_BASE = $(ECO_BUILD)/patch

# $(1) new netlist, $(2) start netlist
eco_patch_run = $(PYTHON) scripts/eco_patch.py --new $(1) --start $(2) --liberty $(EQUIV_LIBS)
ECO_PATCH_RUN = $(call eco_patch_run,$(ECO_NETLIST),$(START_NETLIST))

# $(1) prefix of the patch files, $(2) new netlist, $(3) start netlist, $(4)
# further options
define derive_patch
	mkdir -p $(dir $(1))
	$(call eco_patch_run,$(2),$(3)) $(4) --out $(1) --report $(1)_report.json > $(1).log 2>&1 \
	  || { tail -40 $(1).log; rm -f $(1).json; exit 1; }
	grep -E '^(patch|ties|new against|  changed|patched start|PASS)' $(1).log
endef

# ==============================================================================
# Patch
# ==============================================================================

# The patch is written only when the patched start equals the new netlist at
# every endpoint, and it is deleted when any endpoint stays undecided
.PHONY: eco-patch
eco-patch: $(ECO_PATCH_BASE).txt

$(eval $(call stamp,eco_patch,$(ECO_NETLIST) $(START_NETLIST) scripts/eco_patch.py))

$(ECO_PATCH_BASE).txt: $(STAMPS)/eco_patch.sha
	$(call derive_patch,$(ECO_PATCH_BASE),$(ECO_NETLIST),$(START_NETLIST))

# ==============================================================================
# Damaged patches
# ==============================================================================

# The check must reject a patch that leaves one endpoint out, and one whose
# first new cell has an input stuck at either constant
ECO_BAD        = $(ECO_BUILD)/bad
ECO_PATCH_FILE ?= $(ECO_PATCH_BASE).txt

.PHONY: eco-patch-bad
eco-patch-bad: $(ECO_PATCH_FILE)
	mkdir -p $(ECO_BAD)
	sed '0,/^end /{/^end /d}' $< > $(ECO_BAD)/missing.txt
	sed "0,/^pin /s/^\(pin [^ ]* [^ ]*\) .*/\1 1'b0/" $< > $(ECO_BAD)/stuck0.txt
	sed "0,/^pin /s/^\(pin [^ ]* [^ ]*\) .*/\1 1'b1/" $< > $(ECO_BAD)/stuck1.txt
	@for damage in missing stuck0 stuck1; do \
	  if $(ECO_PATCH_RUN) --check $(ECO_BAD)/$$damage.txt > $(ECO_BAD)/$$damage.log 2>&1; then \
	    echo "FAIL the check passed the damaged patch $$damage"; exit 1; fi; \
	  grep -m1 -E '^  differs after patch|^FAIL (patch|nets)' $(ECO_BAD)/$$damage.log \
	    | sed "s/^ */$$damage: /" || { echo "FAIL the damaged patch $$damage was not found to differ"; exit 1; }; \
	done
