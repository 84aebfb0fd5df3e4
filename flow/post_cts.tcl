# ------------------------------------------------------------------------------
# post_cts.tcl    Constraints read again once the tree is built
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which only
# exists now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
