# ------------------------------------------------------------------------------
# grade_paths.mk    Setup endpoints, routes and port hold of the routed block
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

# Worst hold slack at FF of the outputs and the inputs: in the flow's own
# final database, parasitics and constraints (flow), and on the checks'
# extraction in the sign-off's constraints (signoff) and in the layout's
# variant (layout), which lowers the ports' minimum delays by
# LAYOUT_PORT_HOLD_MARGIN
PORT_HOLD_MARGIN = $(shell sed -n 's/^export LAYOUT_PORT_HOLD_MARGIN *= *//p' flow/cts.mk)
PORT_HOLD_RUN    = LEFS="$(CHECK_LEFS)" LIBS="$(call check_libs,FF)" $(OPENROAD) -exit -no_init -no_splash scripts/port_hold.tcl

.PHONY: port-hold
# The flow's constraints name the slow library of the port drivers, so the
# copy read here drops the library and takes the loaded one
port-hold: $(FINAL_DEF) $(FINAL_SPEF) | $(REPORT_DIR)
	sed 's/-library [^ ]* //' $(RESULTS)/6_final.sdc > $(REPORT_DIR)/port_hold_flow.sdc
	DEF=$(RESULTS)/6_final.def SPEF=$(RESULTS)/6_final.spef SDC=$(REPORT_DIR)/port_hold_flow.sdc VARIANT=flow \
	  $(PORT_HOLD_RUN) > $(REPORT_DIR)/port_hold.txt 2>&1 || { tail -20 $(REPORT_DIR)/port_hold.txt; exit 1; }
	DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$(FUNC_SDC) VARIANT=signoff \
	  $(PORT_HOLD_RUN) >> $(REPORT_DIR)/port_hold.txt 2>&1 || { tail -20 $(REPORT_DIR)/port_hold.txt; exit 1; }
	DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$(FUNC_SDC) VARIANT=layout LAYOUT_SHIFT_PATHS=1 \
	  LAYOUT_PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
	  $(PORT_HOLD_RUN) >> $(REPORT_DIR)/port_hold.txt 2>&1 || { tail -20 $(REPORT_DIR)/port_hold.txt; exit 1; }
	grep -E '^PORTHOLD' $(REPORT_DIR)/port_hold.txt
