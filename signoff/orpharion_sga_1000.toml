# ------------------------------------------------------------------------------
# orpharion_sga_1000.toml    Sign-off configuration of the 1 GHz grade
# ------------------------------------------------------------------------------

name    = "orpharion_sga-1000"
include = ["signoff/orpharion_sga.limits.toml", "signoff/orpharion_sga.common.toml",
           "signoff/orpharion_sga.bumps_ne.toml"]
design  = "build/g1000/design.json"

# ==============================================================================
# Modes
# ==============================================================================

# The grade's core period, read by both constraint files
[[mode]]
name = "func"
sdc  = ["constraints/orpharion_sga_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/orpharion_sga_shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# ==============================================================================
# Files
# ==============================================================================

[files]
synth = "build/g1000/synth/orpharion_sga.v"
def   = "build/g1000/flow/def/6_final.def"
gds   = "build/g1000/flow/orfs/results/asap7/orpharion_sga/base/6_final.gds"

# ==============================================================================
# Goals of the grade
# ==============================================================================

# 80 frames/s needs 88.5 M strip pixels/s; 6 lanes at 11 cycles a strip
# pixel give 90.9 M at 1 GHz
[[goal]]
figure = "period_ns"
max    = 1.000

[[goal]]
figure = "bench_strip_pixels_per_us"
min    = 88.5

# ==============================================================================
# Power
# ==============================================================================

# The bench run whose activity gives the power
[power]
workload = "test=workload,period_ns=1.0"
