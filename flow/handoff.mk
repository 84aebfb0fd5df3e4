# ------------------------------------------------------------------------------
# handoff.mk    Views of the routed block for chip integration
# ------------------------------------------------------------------------------

HANDOFF_DIR  = $(BUILD)/handoff
HANDOFF_WORK = $(FLOW_BUILD)/handoff
HANDOFF      = $(HANDOFF_DIR)/orpharion_sga
HANDOFF_SDC  = $(HANDOFF_WORK)/orpharion_sga_views.sdc

FINAL_RESULT = $(RESULTS)/6_final

HANDOFF_VIEWS = $(HANDOFF).gds $(HANDOFF).lef $(HANDOFF).v $(HANDOFF).spef \
                $(HANDOFF)_func.sdc $(HANDOFF)_shift.sdc \
                $(HANDOFF)_ss.lib $(HANDOFF)_tt.lib $(HANDOFF)_ff.lib

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR) $(HANDOFF_WORK):
	mkdir -p $@

# ==============================================================================
# Layout views
# ==============================================================================

$(HANDOFF).gds: $(GDS) | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF).lef $(HANDOFF).v &: $(FINAL_RESULT).odb flow/handoff_views.tcl | $(HANDOFF_DIR) $(HANDOFF_WORK)
	ODB=$< LEF=$(HANDOFF).lef NETLIST=$(HANDOFF).v $(PNR_RUN) flow/handoff_views.tcl \
	  > $(HANDOFF_WORK)/views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }

# The finish stage writes the SPEF together with the final database
$(HANDOFF).spef: $(FINAL_RESULT).odb | $(HANDOFF_DIR)
	cp $(FINAL_RESULT).spef $@

# ==============================================================================
# Constraints
# ==============================================================================

# The modes as the block was signed off
$(HANDOFF)_func.sdc: $(FUNC_SDC) | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF)_shift.sdc: $(SHIFT_SDC) | $(HANDOFF_DIR)
	cp $< $@

# write_timing_model counts the input driving cell into every arc of the
# model, and the top adds its own driver again. The timing views are
# therefore written from a copy of the functional SDC without its
# set_driving_cell lines.
$(HANDOFF_SDC): $(FUNC_SDC) | $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# ==============================================================================
# Timing views
# ==============================================================================

HANDOFF_MACROS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))' 2>/dev/null)

# $(1) corner (SS, TT or FF): the cells of the three flavours and the macros.
# The SRAMs have a typical view only, which every corner reads.
handoff_libs = $(foreach vt,LVT SLVT RVT,$(foreach family,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family))) \
  $(foreach macro,$(HANDOFF_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# One session a corner: with several corners loaded, the fast model takes
# the slow corner's clock-to-output delays.
# $(1) corner as the view is named, $(2) as the Liberty files spell it
define timing_view
$(HANDOFF)_$(1).lib: $(FINAL_RESULT).odb $(HANDOFF).spef $(HANDOFF_SDC) flow/handoff_timing.tcl \
  $(call handoff_libs,$(2)) | $(HANDOFF_DIR) $(HANDOFF_WORK)
	@[ -n "$(HANDOFF_MACROS)" ] || { echo "$(DESIGN_JSON) gives no macros"; exit 1; }
	ODB=$(FINAL_RESULT).odb SPEF=$(HANDOFF).spef SDC=$(HANDOFF_SDC) LIBS="$(call handoff_libs,$(2))" \
	  LIBRARY=orpharion_sga_$(1) LIBERTY=$$@ $(PNR_RUN) flow/handoff_timing.tcl \
	  > $(HANDOFF_WORK)/timing_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing_$(1).log; exit 1; }
	! grep -E 'STA-0(349|363|366|471)' $(HANDOFF_WORK)/timing_$(1).log || { echo "constraints that match nothing"; exit 1; }
endef

$(eval $(call timing_view,ss,SS))
$(eval $(call timing_view,tt,TT))
$(eval $(call timing_view,ff,FF))
