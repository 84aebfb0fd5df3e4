# ------------------------------------------------------------------------------
# patch.mk    ECO patch of the routed start from the new synthesis
# ------------------------------------------------------------------------------

START_NETLIST ?= $(ECO_START_DIR)/6_final.v
ECO_PATCH_BASE = $(ECO_BUILD)/patch
ECO_PATCH_RUN  = $(PYTHON) scripts/eco_patch.py --new $(ECO_NETLIST) --start $(START_NETLIST) --liberty $(EQUIV_LIBS)

# ==============================================================================
# Patch
# ==============================================================================

# The patch is written only when the patched start equals the new netlist at
# every endpoint, and it is deleted when any endpoint stays undecided
.PHONY: eco-patch
eco-patch: $(ECO_PATCH_BASE).txt

$(eval $(call stamp,eco_patch,$(ECO_NETLIST) $(START_NETLIST) scripts/eco_patch.py))

$(ECO_PATCH_BASE).txt: $(STAMPS)/eco_patch.sha
	mkdir -p $(ECO_BUILD)
	$(ECO_PATCH_RUN) --out $(ECO_PATCH_BASE) --report $(ECO_PATCH_BASE)_report.json > $(ECO_PATCH_BASE).log 2>&1 \
	  || { tail -40 $(ECO_PATCH_BASE).log; rm -f $(ECO_PATCH_BASE).json; exit 1; }
	grep -E '^(patch|new against|  changed|patched start|PASS)' $(ECO_PATCH_BASE).log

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
