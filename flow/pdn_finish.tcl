# ------------------------------------------------------------------------------
# pdn_finish.tcl    M8 straps joined across RAM halos, V8 cuts thinned
# ------------------------------------------------------------------------------

# The grid builder ends each M8 strap at its last via, so the straps of the
# core and of a RAM stop short of each other in the RAM's halo, and an M9
# strap that lies wholly in the halo joins neither. Each such gap on one
# strap row is closed with M8 of the strap's own width, and the M9 straps of
# the same net inside it get a via, as long as no shape of the other net lies
# near the gap.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set m8    [$tech findLayer M8]
set m9    [$tech findLayer M9]

set strap_width [expr {round(0.300 * $dbu)}]
set m9_width    [expr {round(1.600 * $dbu)}]
set max_gap     [expr {round(30.0 * $dbu)}]
set clearance   [expr {round(0.045 * $dbu)}]

proc boxes_on {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

proc via_boxes_at {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer} {
          lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $found
}

proc m8_m9_via {net strap_width m9_width} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getDY] == $strap_width && [$box getDX] == $m9_width} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"} {
          return $via
        }
      }
    }
  }
  utl::error FLW 201 "no M8 to M9 via of the strap's size on [$net getName]"
}

proc overlaps {box others margin} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$a0 < $x1 + $margin && $a1 > $x0 - $margin && $b0 < $y1 + $margin && $b1 > $y0 - $margin} {
      return 1
    }
  }
  return 0
}

foreach net_name {VDD VSS} other_name {VSS VDD} {
  set net   [$block findNet $net_name]
  set other [$block findNet $other_name]
  set via   [m8_m9_via $net $strap_width $m9_width]
  set swire [lindex [$net getSWires] 0]
  set blocked [concat [boxes_on $other $m8] [via_boxes_at $other $m8]]

  set straps {}
  foreach box [boxes_on $net $m9] {
    if {[lindex $box 2] - [lindex $box 0] == $m9_width} {
      lappend straps $box
    }
  }

  # Strap pieces by row
  set rows [dict create]
  foreach box [boxes_on $net $m8] {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 == $strap_width} {
      dict lappend rows $y0 $box
    }
  }

  set bridges 0
  set vias 0
  dict for {y0 pieces} $rows {
    set pieces [lsort -integer -index 0 $pieces]
    for {set i 1} {$i < [llength $pieces]} {incr i} {
      set left_end    [lindex $pieces [expr {$i - 1}] 2]
      set right_start [lindex $pieces $i 0]
      set gap [expr {$right_start - $left_end}]
      if {$gap <= 0 || $gap > $max_gap} {
        continue
      }
      set y1 [expr {$y0 + $strap_width}]
      set bridge [list $left_end $y0 $right_start $y1]
      set inner [list [expr {$left_end + 1}] $y0 [expr {$right_start - 1}] $y1]
      if {[overlaps $inner $blocked $clearance]} {
        continue
      }
      odb::dbSBox_create $swire $m8 $left_end $y0 $right_start $y1 STRIPE
      incr bridges
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 >= $left_end && $sx1 <= $right_start && $sy0 <= $y0 && $sy1 >= $y1} {
          odb::dbSBox_create $swire $via [expr {($sx0 + $sx1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
          incr vias
        }
      }
    }
  }
  puts "M8 bridges on $net_name: $bridges, with $vias vias to M9"
}

# ==============================================================================
# Stacked V8 cuts
# ==============================================================================

# Where a rail or a RAM pin lies under an M8 strap of its own net, its via
# stack to M9 puts its own V8 cuts inside the strap's V8 array, closer to them
# than the 57 nm that the deck allows. Those cuts are removed; the stack
# still reaches M9 through the strap and its array.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set arrays {}
  set stacked {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} {
        continue
      }
      if {[$box getDY] == $strap_width} {
        lappend arrays [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend stacked $box
      }
    }
  }
  set removed 0
  foreach box $stacked {
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $arrays 0]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts "V8 stacks inside strap arrays on $net_name: $removed removed"
}
