# ------------------------------------------------------------------------------
# pdn.tcl    Power grid: M1/M2 rails, M8/M9 mesh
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

# The deck wants 45 nm between V6 and V7 cuts and 57 nm between V8 cuts, and
# an M7 pad no wider than 0.64 um, so the rail stacks take four cuts a level
# at a 0.114 um pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4

# ==============================================================================
# M8 mesh
# ==============================================================================

# M8 runs along the rails, so each M8 strap lies centred on a rail of its own
# net and is narrow enough to pass the via stacks of the rails on either side
# of it. The offset puts the centre of the first (VSS) strap on the second
# VSS rail, and the VDD strap follows 0.81 um above it on a VDD rail. The
# straps form a grid of their own, because the builder takes a strap layer
# next above the rails for the rails' own connection.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.300 -spacing 0.510 -pitch 1.620 -offset 0.540
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==============================================================================
# SRAM grids
# ==============================================================================

# Via stacks join the M9 straps to the M4 supply pins of each RAM. The M8
# straps go on over the RAMs at the core's positions, so that each one runs
# unbroken from channel to channel and joins every M9 strap that it crosses.
# A RAM's grid reaches into its open side up to the rows, and stops
# at the side where it abuts its mirrored twin. Each row of RAMs gets its own
# grids, since the strap offset counts from the RAM's lower edge.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set open_side $::env(MACRO_ROWS_HALO_X)

set ram_groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set ram_y [expr {[[$inst getBBox] yMin] / double($dbu)}]
  dict lappend ram_groups [list $ram_y [$inst getOrient]] [$inst getName]
}

dict for {group names} $ram_groups {
  lassign $group ram_y orient
  set offset [expr {fmod($core_y + 0.540 - $ram_y + 16.2, 1.620)}]
  if {$orient eq "R0"} {
    set halo [list $open_side 1.0 0.0 1.0]
  } else {
    set halo [list 0.0 1.0 $open_side 1.0]
  }
  set grid sram_[string map {. _} $ram_y]_$orient
  define_pdn_grid -name $grid -voltage_domains CORE -macro \
    -instances [lmap name $names {string map {. \\.} $name}] -halo $halo
  add_pdn_stripe -grid $grid -layer M8 -width 0.300 -spacing 0.510 -pitch 1.620 -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}
