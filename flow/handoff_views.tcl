# ------------------------------------------------------------------------------
# handoff_views.tcl    Abstract LEF and netlists of the routed block
# ------------------------------------------------------------------------------
#
# ODB=6_final.odb LEF=F NOTCH=F NETLIST=F NETLIST_PG=F
#
# The database is read and never written back: the notch keep-outs are taken
# out of this session's copy only, before the abstract is written.

read_db $::env(ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

# ==============================================================================
# Full views
# ==============================================================================

# Netlist without supplies, for timing. Taps, fill and decap have no
# function; the scan ports stay.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

# Netlist with the supply pins and every cell, taps, fill and decap among
# them, for the LVS of the parent
write_verilog -include_pwr_gnd $::env(NETLIST_PG)

# ==============================================================================
# Notch
# ==============================================================================

# The floorplan obstructs every routing and cut layer over the notch, so that
# the block's own router stays out. In the abstract those obstructions would
# close the notch to the parent, which places the rectification block's line
# buffers there. They are found as the obstructions that cover the same
# rectangle on every routing layer and touch the die's north-east or
# north-west corner, whichever outline the block has.
set routing_layers [lmap layer [$tech getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMax] != [$die yMax] || ([$box xMax] != [$die xMax] && [$box xMin] != [$die xMin])} {
    continue
  }
  set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend boxes $key $obstruction
}
set notch ""
dict for {key obstructions} $boxes {
  set layers [lsort -unique [lmap obstruction $obstructions {[[$obstruction getBBox] getTechLayer] getName}]]
  set missing [lmap layer $routing_layers {expr {$layer in $layers ? [continue] : $layer}}]
  if {![llength $missing]} {
    if {$notch ne ""} {
      error "two rectangles at a north corner are obstructed on every routing layer: $notch and $key"
    }
    set notch $key
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    puts "Notch keep-outs taken out of this session: [llength $obstructions] obstructions"
  }
}
if {$notch eq ""} {
  error "no rectangle at a north corner is obstructed on every routing layer"
}
lassign $notch x0 y0 x1 y1
set handle [open $::env(NOTCH) w]
puts $handle [format "die 0 0 %.3f %.3f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts $handle [format "notch %.3f %.3f %.3f %.3f" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
close $handle
puts [format "Notch (%.3f, %.3f) to (%.3f, %.3f)" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# ==============================================================================
# Abstract
# ==============================================================================

write_abstract_lef $::env(LEF)
