# ------------------------------------------------------------------------------
# orpharion_sga.toml    Sign-off configuration of the full flow from rtl/
# ------------------------------------------------------------------------------

include = ["signoff/orpharion_sga.limits.toml", "signoff/orpharion_sga.common.toml",
           "signoff/orpharion_sga.bumps_ne.toml"]
design  = "design.json"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/orpharion_sga_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orpharion_sga_shift.sdc"]

# ==============================================================================
# Files
# ==============================================================================

[files]
synth = "build/synth/orpharion_sga.v"
def   = "build/flow/def/6_final.def"
gds   = "build/flow/orfs/results/asap7/orpharion_sga/base/6_final.gds"

# ==============================================================================
# Power
# ==============================================================================

# The bench run whose activity gives the power
[power]
workload = "test=workload"
