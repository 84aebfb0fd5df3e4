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

# Groups are shared among the units by their cell count, at least one each.
# Every group holds the mix below in LVT, and one more tie cell that holds
# all of the group's inputs low.
export SPARES_TCL        = $(FLOW_DIR)/spares.tcl
export SPARE_GROUPS      = 120
export SPARE_UNITS       = u_dir_left u_dir_up u_dir_upleft u_dir_upright u_state u_merge u_seq u_wrow u_regs
export SPARE_CELL_SUFFIX = _ASAP7_75t_L
export SPARE_TIE_CELL    = TIELOx1
export SPARE_MIX         = INVx2:2 BUFx2:1 NAND2x1:2 NOR2x1:2 AOI21x1:1 OAI21x1:1 AOI22x1:1 OAI22x1:1 \
                           XOR2x1:1 XNOR2x1:1 SDFHx1:1 TIEHIx1:1 TIELOx1:1
