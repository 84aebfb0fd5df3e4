# ------------------------------------------------------------------------------
# orpharion_sga_metal_1000.toml    Metal-only revision of the 1 GHz grade
# ------------------------------------------------------------------------------

name    = "orpharion_sga-metal-1000"
include = ["signoff/orpharion_sga.limits.toml", "signoff/orpharion_sga.common.toml",
           "signoff/orpharion_sga.bumps_ne.toml"]
design  = "$design"

# ==============================================================================
# Variables
# ==============================================================================

# make passes the patched design description, its synthesis, the base's
# final DEF and the revision's DEF and GDS (-D); the defaults are those of
# the 1 GHz grade's revision of release 1.6
[vars]
design = "build/base16/g1000/metal/design.json"
synth  = "build/base16/g1000/metal/synth/orpharion_sga.v"
start  = "build/base16/g1000/flow/def/6_final.def"
def    = "build/base16/g1000/metal/def/6_final.def"
gds    = "build/base16/g1000/flow/orfs/results/asap7/orpharion_sga/metal/6_final.gds"

# ==============================================================================
# Modes
# ==============================================================================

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
synth = "$synth"
def   = "$def"
gds   = "$gds"

# ==============================================================================
# Frozen
# ==============================================================================

[frozen]
start  = "$start"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "metal-only revision of a routed base: the change moves pins between the base's own tie cells and connects spare cells, so every cell, fill included, keeps its master and place, and only wires and vias differ"

# ==============================================================================
# Power
# ==============================================================================

# The bench run whose activity gives the power; the revision's bench runs
# carry its expected revision
[power]
workload = "test=workload,period_ns=1.0,revision=02"

# ==============================================================================
# Goals
# ==============================================================================

[[goal]]
figure = "period_ns"
max    = 1.000

[[goal]]
figure = "bench_strip_pixels_per_us"
min    = 88.5
