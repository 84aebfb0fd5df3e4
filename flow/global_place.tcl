# ------------------------------------------------------------------------------
# global_place.tcl    After global placement: keep-outs, scan and spares
# ------------------------------------------------------------------------------

# ==============================================================================
# Keep-outs
# ==============================================================================

# Cells that timing-driven placement adds are put down without regard to the
# placement blockages and macros, and some land in the notch. Each is moved
# to the nearest edge of its blockage where no other blockage lies, or else
# to the nearest edge, which a later pass clears.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set hard  {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend hard [$inst getBBox]
  }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

proc push_out {inst box core hard} {
  set cell [$inst getBBox]
  set width  [$cell dx]
  set height [$cell dy]
  lassign [$inst getLocation] x y
  set moves [list \
    [list [expr {$x - [$box xMin] + $width}] [expr {[$box xMin] - $width}] $y] \
    [list [expr {$y - [$box yMin] + $height}] $x [expr {[$box yMin] - $height}]] \
    [list [expr {[$box xMax] - $x}] [$box xMax] $y] \
    [list [expr {[$box yMax] - $y}] $x [$box yMax]]]
  set clean {}
  set inside {}
  foreach move $moves {
    lassign $move distance new_x new_y
    if {$new_x < [$core xMin] || $new_x + $width > [$core xMax] ||
        $new_y < [$core yMin] || $new_y + $height > [$core yMax]} {
      continue
    }
    lappend inside $move
    set free 1
    foreach other $hard {
      if {[expr {[$other xMax] > $new_x && [$other xMin] < $new_x + $width &&
                 [$other yMax] > $new_y && [$other yMin] < $new_y + $height}]} {
        set free 0
      }
    }
    if {$free} {
      lappend clean $move
    }
  }
  set choices [expr {[llength $clean] ? $clean : $inside}]
  lassign [lindex [lsort -integer -index 0 $choices] 0] distance new_x new_y
  $inst setLocation $new_x $new_y
}

set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
  foreach box $hard {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[overlaps [$inst getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        push_out $inst $box $core $hard
        incr moved
      }
    }
  }
}
puts "Keep-outs: $moved cells moved out of placement blockages"

# ==============================================================================
# Scan chains
# ==============================================================================

source $::env(SCAN_STITCH_TCL)

# ==============================================================================
# Spare cells
# ==============================================================================

# After the stitch, so that no spare flop joins a chain
source $::env(SPARES_TCL)
