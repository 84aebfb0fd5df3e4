# ------------------------------------------------------------------------------
# write_netlist.tcl    Netlist of a stage for the equivalence check
# ------------------------------------------------------------------------------

read_db $::env(ODB)

# The RTL ties scan_out low and the layout stitches the chains to it, so the
# outputs are compared on neither side.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Taps and fillers have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
