# ------------------------------------------------------------------------------
# place.mk    Placement settings
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place.tcl
export SCAN_STITCH_TCL        = $(FLOW_DIR)/scan_stitch.tcl

# ==============================================================================
# Spare cells
# ==============================================================================

# Groups are shared among the units by their cell count, at least one each
include $(FLOW_DIR)/spare_mix.mk
export SPARES_TCL        = $(FLOW_DIR)/spares.tcl
export SPARE_GROUPS      = 120
export SPARE_UNITS       = u_dir_left u_dir_up u_dir_upleft u_dir_upright u_state u_merge u_seq u_wrow u_regs
export SPARE_CELL_SUFFIX SPARE_TIE_CELL SPARE_MIX
