# ------------------------------------------------------------------------------
# handoff_timing.tcl    Liberty timing model of the block at one corner
# ------------------------------------------------------------------------------

# Libraries of this corner only
foreach lib $::env(LIBS) {
  read_liberty $lib
}

read_db $::env(ODB)

# Every cell that has signal pins must have a timing view, or the model
# would lose its arcs without a word
set block   [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
  if {[llength $signals] && ![llength [get_lib_cells -quiet */$name]]} {
    error "$name has no Liberty view among the libraries read"
  }
}

# Parasitics and constraints
read_spef $::env(SPEF)

# Port delays count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Model. It leaves out the exceptions that name -to, the bounds and hold
# false paths between core_clk and fab_clk among them, so the top's own
# constraints must carry those.
write_timing_model -library_name $::env(LIBRARY) -cell_name orpharion_sga $::env(LIBERTY)
