# ------------------------------------------------------------------------------
# misses.mk    Testbench runs that the RTL of record fails
# ------------------------------------------------------------------------------

# Each run checks a rule of the specifications that the RTL is known to
# break. The target fails while any of them fails, and stays outside CI
# until the RTL is mended.
BENCH_MISSES     ?= +test=flush_miss
BENCH_MISSES_DIR ?= $(BUILD)/bench_misses

.PHONY: bench-misses
bench-misses:
	mkdir -p $(BENCH_MISSES_DIR)
	@failed=0; for run in $(BENCH_MISSES); do \
	  log=$(BENCH_MISSES_DIR)/$$(echo $$run | tr -d '+' | tr '=' '_').log; \
	  $(call run_simulation,$(BENCH_LIST),sga_tb,$$run) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "pass $$run"; \
	  else echo "FAIL $$run ($$log): $$(grep -m1 ERROR $$log)"; failed=1; fi; \
	done; exit $$failed
