# ------------------------------------------------------------------------------
# orpharion_sga_nw.toml    Sign-off configuration of the north-west derivative
# ------------------------------------------------------------------------------

# The 850 MHz grade laid out in the L with its notch at the north-west corner
# (make OUTLINE=nw): the same RTL, bench, constraints and limits, its own
# build folder and bump map.
name    = "orpharion_sga-nw"
include = ["signoff/orpharion_sga.limits.toml", "signoff/orpharion_sga.common.toml",
           "signoff/orpharion_sga.bumps_nw.toml"]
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
synth = "build/nw/synth/orpharion_sga.v"
def   = "build/nw/flow/def/6_final.def"
gds   = "build/nw/flow/orfs/results/asap7/orpharion_sga/base/6_final.gds"

# ==============================================================================
# Power
# ==============================================================================

# The bench run whose activity gives the power
[power]
workload = "test=workload"
