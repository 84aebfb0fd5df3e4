# ------------------------------------------------------------------------------
# mutants.mk    Proofs of mutants that change no output
# ------------------------------------------------------------------------------

MUTANT_DIR    ?= $(BUILD)/mutants
MUTANT_BUDGET ?= 2400
MUTANT_RTL    ?= rtl

# Survivors of the mutation check proved equal to the RTL, some in steps
MUTANT_PROOFS = 101 4-issue 4-core 108-seq 108-left 108-upper1 108-upper2 108-upper3 91-left

# Steps still without a verdict, run only on their own (mutant-proof-91-up)
MUTANT_OPEN = 91-up

# Mutants that the testbench catches, one at each level of proof
MUTANT_BAD = 16 19

.PHONY: mutant-proofs mutant-proofs-bad

# make -j4 mutant-proofs runs the proofs side by side
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proof-%:
	@mkdir -p $(MUTANT_DIR)
	$(PYTHON) tests/mutants/prove.py $* --rtl $(MUTANT_RTL) --out $(MUTANT_DIR)/$* --budget $(MUTANT_BUDGET) \
	  | tee $(MUTANT_DIR)/$*.txt
	@grep -q '^PROOF EQUIVALENT $*:' $(MUTANT_DIR)/$*.txt

# The proof must report the difference of a mutant that the bench catches
mutant-proofs-bad: $(addprefix mutant-bad-,$(MUTANT_BAD))

mutant-bad-%:
	@mkdir -p $(MUTANT_DIR)
	! $(PYTHON) tests/mutants/prove.py $* --rtl $(MUTANT_RTL) --out $(MUTANT_DIR)/$* --budget $(MUTANT_BUDGET) \
	  > $(MUTANT_DIR)/$*.txt
	@cat $(MUTANT_DIR)/$*.txt
	@grep -q '^PROOF DIFFERENT $*:' $(MUTANT_DIR)/$*.txt
