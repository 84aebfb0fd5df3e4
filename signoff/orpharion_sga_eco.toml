# ------------------------------------------------------------------------------
# orpharion_sga_eco.toml    Sign-off configuration of the ECO (release 1.3)
# ------------------------------------------------------------------------------

name    = "orpharion_sga-eco"
include = ["signoff/orpharion_sga.limits.toml", "signoff/orpharion_sga.common.toml",
           "signoff/orpharion_sga.bumps_ne.toml"]
design  = "$design"

# ==============================================================================
# Variables
# ==============================================================================

# make passes the ECO's design description, its synthesis and the start's
# final DEF (-D); the defaults are the ECO of rtl/ on this build's own block
[vars]
design = "design.json"
synth  = "build/synth/orpharion_sga.v"
start  = "build/flow/def/6_final.def"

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

# The netlist of the ECO's synthesis, and the routed block after the ECO on
# the start
[files]
synth = "$synth"
def   = "build/eco/def/6_final.def"
gds   = "build/flow/orfs/results/asap7/orpharion_sga/eco/6_final.gds"

# ==============================================================================
# Frozen
# ==============================================================================

[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_057839_", "_057848_", "_057983_", "_090368_", "_090808_", "_090809_", "rebuffer4277", "rebuffer4301"]
reason = "functional ECO on the routed block of release 1.2: the patch adds its cells in free sites and moves no start cell; the cells excepted from placement are removed because the patch leaves them without a load (the inverters that drove the old enables of the unit gates of the merge unit, the sequencer and the weight rows, the last repair inverters of the upper engines' and the state unit's enables, and the three gates of the old D logic of the merge unit's output flops)"

# ==============================================================================
# Power
# ==============================================================================

# The bench run whose activity gives the power
[power]
workload = "test=workload"
