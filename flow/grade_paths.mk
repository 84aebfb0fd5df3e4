# ------------------------------------------------------------------------------
# grade_paths.mk    Setup endpoints and routes of the routed block
# ------------------------------------------------------------------------------

# The grade is timed with the core period given on the command line, which
# overrides the grade's own:
#   make grade-paths CORE_PERIOD_PS=1000
# The block defaults to this build's final DEF and its parasitics to the
# checks' extraction of that DEF, which is written first when it is missing
# or older than the DEF. A DEF and SPEF given here are read as they stand and
# never rebuilt, so that a released block can be judged from its own files.
GRADE_PATHS_DEF  ?= $(FINAL_DEF)
GRADE_PATHS_SPEF ?= $(FINAL_SPEF)
GRADE_PATHS_OUT  ?= $(BUILD)/grade_paths_$(or $(CORE_PERIOD_PS),1176).txt

.PHONY: grade-paths
grade-paths: $(filter $(FINAL_SPEF),$(GRADE_PATHS_SPEF))
	@for file in $(GRADE_PATHS_DEF) $(GRADE_PATHS_SPEF); do \
	  [ -f $$file ] || { echo "grade-paths: $$file is missing"; exit 1; }; \
	done
	DEF=$(GRADE_PATHS_DEF) SPEF=$(GRADE_PATHS_SPEF) SDC=$(FUNC_SDC) LEFS="$(CHECK_LEFS)" LIBS="$(call check_libs,SS)" \
	  CORNER=SS $(OPENROAD) -exit -no_init -no_splash scripts/grade_paths.tcl > $(GRADE_PATHS_OUT) 2>&1 \
	  || { tail -20 $(GRADE_PATHS_OUT); exit 1; }
	sed -n '/^GRADE /,/^WORST /p' $(GRADE_PATHS_OUT) | sed '$$d'
	grep -E '^(INSERTION|VT) ' $(GRADE_PATHS_OUT)

# Worst setup path at SS of each data-flow route, with the span between its
# ends, for the same documents
ROUTE_PATHS_SPEF ?= $(FINAL_SPEF)

.PHONY: route-paths
route-paths: $(FINAL_DEF) $(filter $(FINAL_SPEF),$(ROUTE_PATHS_SPEF)) | $(REPORT_DIR)
	DEF=$(FINAL_DEF) SPEF=$(ROUTE_PATHS_SPEF) SDC=$(FUNC_SDC) LEFS="$(CHECK_LEFS)" LIBS="$(call check_libs,SS)" \
	  $(OPENROAD) -exit -no_init -no_splash scripts/route_paths.tcl > $(REPORT_DIR)/route_paths.txt 2>&1 \
	  || { tail -20 $(REPORT_DIR)/route_paths.txt; exit 1; }
	grep -E '^ROUTE' $(REPORT_DIR)/route_paths.txt
