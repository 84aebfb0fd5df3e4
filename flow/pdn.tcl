# ------------------------------------------------------------------------------
# pdn.tcl    Power grid: M1/M2 rails, M8/M9 straps
# ------------------------------------------------------------------------------

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Standard-cell grid
# ==============================================================================

# The notch holds routing obstructions on every layer, which the straps and
# their vias stop at.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.720 -pitch 8.640 -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# ==============================================================================
# SRAM grid
# ==============================================================================

# M8 runs along the cell rails, and a strap there would cut the rails below it
# off from M9, so the M8 straps lie over the RAMs alone. Via stacks join the
# M9 straps to the M4 supply pins of each RAM. An M8 strap is drawn out to
# the far edge of an M9 strap that crosses the halo's edge, up to 2.6 um from
# the RAM, so the rows stop 2.7 um short of the RAMs (MACRO_ROWS_HALO_X) to
# keep the rail stacks clear of its vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x256} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M8 -width 1.600 -spacing 2.720 -pitch 8.640 -offset 2.000
add_pdn_connect -grid sram -layers {M4 M9}
# Wider cut pitch than the default array, which breaks the cut spacing rule
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
