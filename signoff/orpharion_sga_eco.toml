# ------------------------------------------------------------------------------
# orpharion_sga_eco.toml    Sign-off configuration of the ECO (release 1.3)
# ------------------------------------------------------------------------------

name    = "orpharion_sga-eco"
include = ["signoff/orpharion_sga.limits.toml", "signoff/orpharion_sga.common.toml"]
design  = "build/eco/design.json"

# ==============================================================================
# Files
# ==============================================================================

# The netlist of the patched RTL's synthesis, and the routed block after the
# ECO on the start
[files]
synth = "build/eco/synth/orpharion_sga.v"
def   = "build/eco/def/6_final.def"
gds   = "build/flow/orfs/results/asap7/orpharion_sga/eco/6_final.gds"

# ==============================================================================
# Frozen
# ==============================================================================

[frozen]
start  = "build/flow/def/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO on the routed block of release 1.2: only the patch's cells are added, and only the cells that it leaves without a load are removed"
