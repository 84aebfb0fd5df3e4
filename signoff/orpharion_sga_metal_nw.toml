# ------------------------------------------------------------------------------
# orpharion_sga_metal_nw.toml    Metal-only revision of the north-west derivative
# ------------------------------------------------------------------------------

name    = "orpharion_sga-metal-nw"
include = ["signoff/orpharion_sga.limits.toml", "signoff/orpharion_sga.common.toml",
           "signoff/orpharion_sga.bumps_nw.toml"]
design  = "$design"

# ==============================================================================
# Variables
# ==============================================================================

# make passes the patched design description, its synthesis, the base's
# final DEF and the revision's DEF and GDS (-D); the defaults are those of
# the north-west derivative's revision of release 1.6
[vars]
design = "build/base16/nw/metal/design.json"
synth  = "build/base16/nw/metal/synth/orpharion_sga.v"
start  = "build/base16/nw/flow/def/6_final.def"
def    = "build/base16/nw/metal/def/6_final.def"
gds    = "build/base16/nw/flow/orfs/results/asap7/orpharion_sga/metal/6_final.gds"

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
workload = "test=workload,revision=02"
