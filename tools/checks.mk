# ------------------------------------------------------------------------------
# checks.mk    Simulator commands of the sign-off scripts
# ------------------------------------------------------------------------------

# The scan shift and reset checks write their testbench and a file list, then
# run this command from their scratch folder with {filelist} and {top} filled
# in. Timing checks are off because the kit's cell models are run for their
# function alone, from an all-X start.
CHECK_SIM = poppy sim -nospecify -f {filelist} --top {top}

# Activity of one bench run on a netlist for the power ratios, run from the
# repository root as the bench expects. {vcd} is the file written and
# {plusargs} the run.
CHECK_ACTIVITY = poppy sim -nospecify -vcd {vcd} -f {filelist} --top {top} {plusargs}
