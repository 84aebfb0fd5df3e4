# ------------------------------------------------------------------------------
# checks.mk    Simulator commands of the sign-off scripts
# ------------------------------------------------------------------------------

# The scan shift and reset checks write their testbench and a file list, then
# run this command from their scratch folder with {filelist} and {top} filled
# in. Timing checks are off because the kit's cell models are run for their
# function alone, from an all-X start.
CHECK_SIM = poppy sim -nospecify -f {filelist} --top {top}

# One bench run on a netlist, from the repository root, for the power window
# of the activity check. The check runs it twice, the second time under a
# wrapper module that dumps the design within the window alone.
CHECK_BENCH = poppy sim -nospecify -f {filelist} --top {top} {plusargs}
