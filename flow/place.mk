# ------------------------------------------------------------------------------
# place.mk    Placement settings
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place.tcl
export SCAN_STITCH_TCL        = $(FLOW_DIR)/scan_stitch.tcl
