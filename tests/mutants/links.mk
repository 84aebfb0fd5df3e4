# ------------------------------------------------------------------------------
# links.mk    Proofs of link and weight-row changes
# ------------------------------------------------------------------------------

LINKS_PROVE   = $(PYTHON) tests/mutants/links_prove.py
LINKS_BUILD   = $(BUILD)/mutants/links
LINKS_PROOFS  = mutant_12 mutant_25 mutant_109
LINKS_OPEN    = mutant_21
LINKS_BAD     = bad_12_acknowledge bad_12_free_clocks bad_21_ram_ce bad_25_drop bad_109_held

.PHONY: links-proofs links-proofs-open links-proofs-bad

# Each proof must end proved; a difference or no answer fails
links-proofs:
	@status=0; for name in $(LINKS_PROOFS); do \
	  $(LINKS_PROVE) $$name --out $(LINKS_BUILD) || status=1; \
	done; exit $$status

# Proofs that have not ended proved; the mutants stay survivors
links-proofs-open:
	@status=0; for name in $(LINKS_OPEN); do \
	  $(LINKS_PROVE) $$name --out $(LINKS_BUILD) || status=1; \
	done; exit $$status

# The same scripts must find the difference in each changed design below
links-proofs-bad:
	@status=0; for name in $(LINKS_BAD); do \
	  $(LINKS_PROVE) $$name --out $(LINKS_BUILD); \
	  if [ $$? -ne 1 ]; then echo "$$name: FAIL, no difference found"; status=1; fi; \
	done; exit $$status
