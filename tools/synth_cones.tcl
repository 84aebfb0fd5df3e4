# ------------------------------------------------------------------------------
# synth_cones.tcl    Synthesis of patch logic onto the spare functions
# ------------------------------------------------------------------------------
# gatesyn tools/synth_cones.tcl VERILOG TOP OUT_NETLIST CELLS..

set argv [lassign $argv verilog top out_netlist]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach family {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
                SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
  read_liberty $nldm/asap7sc7p5t_$family
}

# ==============================================================================
# Cells
# ==============================================================================

# Every cell but the spare group's functions is barred
set barred {}
foreach cell [get_lib_cells *] {
  if {[lsearch -exact $argv [get_name $cell]] < 0} {
    lappend barred $cell
  }
}
set_dont_use $barred
set_tie_cells -per_port
set_port_buffer -none

# ==============================================================================
# Build
# ==============================================================================

read_rtl -top $top $verilog
synthesize -goal area
write_netlist $out_netlist
report_cell_usage -flat
