# ------------------------------------------------------------------------------
# reset_bypass.mk    Proof behind the shift mode's reset exception
# ------------------------------------------------------------------------------

# The shift constraints drop the hold check from the reset pins into the
# first synchronizer stages. The proof shows that in test mode neither
# output of the synchronizer depends on its stages.
BYPASS_DIR = $(BUILD)/reset_bypass

.PHONY: reset-bypass-proof reset-bypass-proof-bad

# $(1) folder, $(2) synchronizer source
define bypass_prove
	rm -rf $(1) && mkdir -p $(1)
	sed -e 's|@SYNC@|$(abspath $(2))|' -e 's|@AND@|$(abspath rtl/sga_test_and.sv)|' \
	  -e 's|@HARNESS@|$(abspath tests/reset_bypass/reset_bypass_proof.sv)|' \
	  -e 's|@CELL@|$(abspath sim/models/AND2x2_ASAP7_75t_L.sv)|' \
	  tests/reset_bypass/reset_bypass.sby.in > $(1)/reset_bypass.sby
	(cd $(1) && sby -f reset_bypass.sby > sby.log 2>&1); tail -1 $(1)/sby.log
endef

reset-bypass-proof:
	$(call bypass_prove,$(BYPASS_DIR)/rtl,rtl/sga_reset_sync.sv)
	grep -q 'DONE (PASS' $(BYPASS_DIR)/rtl/sby.log

# A synchronizer whose port output keeps its second stage in test mode must
# fail the same proof
reset-bypass-proof-bad:
	mkdir -p $(BYPASS_DIR)
	sed 's/rst_test_n | (~test_mode \& stage2_n)/rst_test_n | stage2_n/' rtl/sga_reset_sync.sv > $(BYPASS_DIR)/bad_sync.sv
	! cmp -s rtl/sga_reset_sync.sv $(BYPASS_DIR)/bad_sync.sv
	$(call bypass_prove,$(BYPASS_DIR)/bad,$(BYPASS_DIR)/bad_sync.sv)
	grep -q 'DONE (FAIL' $(BYPASS_DIR)/bad/sby.log
