# ------------------------------------------------------------------------------
# cts.mk    Clock tree and timing repair settings
# ------------------------------------------------------------------------------

# ==============================================================================
# Clock tree
# ==============================================================================

export PRE_CTS_TCL  = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# LVT clock buffers. Skew is bounded for the 80 ps limit with room for
# routing, and the sink slew for the 60 ps limit at the typical corner.
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUFFERS)} \
                  -max_skew 40 -max_sink_slew 55

# The SRAMs hang on the register tree about 40 ps ahead of the registers at
# the fast corner, where their inputs' 50 ps of hold binds
export SRAM_CLOCK_LEAD   = 40
export SRAM_CLOCK_CORNER = fast

# ==============================================================================
# Timing repair
# ==============================================================================

# Port budgets follow the tree, so timing repair waits for the SDC to be read
# again in post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(SDC_FILE)

# Hold margins, by path class (run 09). With 20 ps on every path, the routed
# block of the flow inputs of commit 1d052f8 had its worst hold 3.7 ps under
# the margin in the flow's own final report and 4.6 ps under it at sign-off,
# and no path's sign-off slack lay more than 3.5 ps below the flow's, so
# paths inside the block keep 12 ps. Hold at the ports read 3 ps short at
# sign-off with a margin of 10 ps, so the ports keep 20 ps: the layout's
# variant of the constraints moves their minimum delays by the further 8 ps.
export HOLD_SLACK_MARGIN       = 12
export LAYOUT_PORT_HOLD_MARGIN = 8
# The 1 GHz grade's repair aims 15 ps above zero: aimed at zero, its lanes,
# crowded by the spare groups, ended at +15.3 ps at sign-off (run 12)
SETUP_SLACK_MARGIN_850  = 0
SETUP_SLACK_MARGIN_1000 = 15
export SETUP_SLACK_MARGIN = $(SETUP_SLACK_MARGIN_$(GRADE))
export TNS_END_PERCENT    = 100

# Setup repair keeps every cell at its threshold voltage in the 850 MHz grade.
# Before the routes the repair sizes all cells together whenever the worst
# slack lies under its aim, and with threshold swaps allowed one reset
# input 0.7 ps short moved 14,000 cells, 1,900 of them to SLVT, on paths
# that met. The 1 GHz grade's lanes need the faster cells (run 12): without
# swaps its setup slack fell from +18.5 to +4.8 ps at sign-off.
SKIP_VT_SWAP_850  = 1
SKIP_VT_SWAP_1000 = 0
export SKIP_VT_SWAP = $(SKIP_VT_SWAP_$(GRADE))
