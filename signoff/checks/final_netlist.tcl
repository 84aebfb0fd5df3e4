# ------------------------------------------------------------------------------
# final_netlist.tcl    Netlist of the routed database for the checks
# ------------------------------------------------------------------------------

read_db $::env(ODB)

# Taps, fill and decap have no function. The scan outputs stay, because the
# shift simulation reads the chains at them.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
