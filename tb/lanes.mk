# ------------------------------------------------------------------------------
# lanes.mk    Testbench runs at seven lanes
# ------------------------------------------------------------------------------

# The bench and the design built with LANES = 7 (G = 5 at D = 32) from the
# RTL of the design description. The lane count is defined in a source file
# of its own ahead of the others, so the default build of the bench, which
# overrides no parameter, is left as it is.
BENCH_LANES       ?= 7
BENCH_LANES_DIR   ?= $(BUILD)/bench_lanes
BENCH_LANES_RUNS  ?= +test=lanes +test=pairwait +test=framing
BENCH_LANES_LIST   = $(BENCH_LANES_DIR)/files.f
BENCH_LANES_FILES  = $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))'

.PHONY: bench-lanes

# A run passes when it exits with 0 and its last line is BENCH PASS
bench-lanes:
	mkdir -p $(BENCH_LANES_DIR)
	echo '`define SGA_TB_LANES $(BENCH_LANES)' > $(BENCH_LANES_DIR)/lanes.sv
	{ echo $(BENCH_LANES_DIR)/lanes.sv; grep '^sim/' tb/files.f; $(BENCH_LANES_FILES); } > $(BENCH_LANES_LIST)
	@failed=0; for run in $(BENCH_LANES_RUNS); do \
	  log=$(BENCH_LANES_DIR)/$$(echo $$run | tr -d '+' | tr '=' '_').log; \
	  $(call run_simulation,$(BENCH_LANES_LIST),sga_tb,$$run) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "pass $$run"; else echo "FAIL $$run ($$log)"; failed=1; fi; \
	done; exit $$failed
