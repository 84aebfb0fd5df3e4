# ------------------------------------------------------------------------------
# patch_lines.tcl    Patch files and net helpers of the layout ECOs
# ------------------------------------------------------------------------------

# Patch lines, one action each:
#   cell NAME MASTER          new cell
#   pin  NAME PIN NET         pin of a new cell on a new net or a start net
#   end  INST PIN NET         start pin moved to a new net, a start net or a
#                             constant (1'b0, 1'b1)
#   remove INST               start cell that the patch leaves dead
# (connect and reconnect are taken for pin and end)
proc read_patch {path} {
  set cells {}
  set masters [dict create]
  set pins [dict create]
  set ends {}
  set dead {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    switch -- [lindex $line 0] {
      cell {
        lappend cells [lindex $line 1]
        dict set masters [lindex $line 1] [lindex $line 2]
      }
      pin - connect {
        dict lappend pins [lindex $line 1] [lrange $line 2 3]
      }
      end - reconnect {
        lappend ends [lrange $line 1 3]
      }
      remove {
        lappend dead [lindex $line 1]
      }
      default {
        error "patch line not understood: $line"
      }
    }
  }
  close $handle
  if {[llength $cells] == 0 && [llength $ends] == 0} {
    error "empty patch $path"
  }
  return [dict create cells $cells masters $masters pins $pins ends $ends dead $dead]
}

# ==============================================================================
# Nets
# ==============================================================================

proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets behind buffers, or behind two inverters, carry the same signal
proc buffer_tree {net} {
  set tree [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    lassign [lindex $tree $index] from parity
    foreach iterm [$from getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set next $parity
      } elseif {[string match INV* [$master getName]]} {
        set next [expr {1 - $parity}]
      } else {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [[$out getNet] getName]]} {
          dict set seen [[$out getNet] getName] 1
          lappend tree [list [$out getNet] $next]
        }
      }
    }
  }
  set same {}
  foreach item $tree {
    if {[lindex $item 1] == 0} {
      lappend same [lindex $item 0]
    }
  }
  return $same
}

# Branch of a net's buffer tree with the pin nearest to a point, and its
# distance in database units
proc nearest_branch {root x y} {
  set best $root
  set best_distance inf
  foreach net [buffer_tree $root] {
    foreach other [$net getITerms] {
      lassign [pin_xy $other] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# Leaf of a clock net's tree (a net that clocks registers) with the clock
# pin nearest to a point
proc nearest_leaf {root x y} {
  set best NULL
  set best_distance inf
  foreach net [buffer_tree $root] {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] || ![[[$other getInst] getMaster] isSequential]} {
        continue
      }
      lassign [pin_xy $other] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "clock net [$root getName] has no leaf"
  }
  return [list $best $best_distance]
}
