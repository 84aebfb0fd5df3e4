# ------------------------------------------------------------------------------
# read_routed.tcl    Routed block, parasitics and constraints for timing
# ------------------------------------------------------------------------------

# DEF, SPEF, SDC, LEFS and LIBS come from the environment. The clocks are
# propagated through the built tree.

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
