# ------------------------------------------------------------------------------
# revision.tcl    Revision tie cells kept whole before the floorplan
# ------------------------------------------------------------------------------

# The floorplan gives every tie load a tie cell of its own and deletes the
# original. The revision's tie cells and their nets must stay as synthesized,
# each bit beside its unused twin, so that a metal change can swap them.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {![string match "u_regs.u_revision.*" [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  incr kept
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}
if {$kept != 16} {
  error "revision: $kept tie cells found, 16 expected"
}
puts "Revision: $kept tie cells kept"
