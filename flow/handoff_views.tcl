# ------------------------------------------------------------------------------
# handoff_views.tcl    Abstract LEF and netlist of the routed block
# ------------------------------------------------------------------------------

read_db $::env(ODB)

# Abstract
write_abstract_lef $::env(LEF)

# Netlist without supplies. Taps, fill and decap have no function; the scan
# ports stay.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
