# ------------------------------------------------------------------------------
# spares.tcl    Spare cell groups placed among each unit's cells
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Settings
# ==============================================================================

set group_count $::env(SPARE_GROUPS)
set units       $::env(SPARE_UNITS)
set suffix      $::env(SPARE_CELL_SUFFIX)
set tie_master  [$db findMaster $::env(SPARE_TIE_CELL)$suffix]
if {$tie_master eq "NULL"} {
  utl::error FLW 501 "no tie cell $::env(SPARE_TIE_CELL)$suffix"
}

# Each entry is CELL:COUNT; the instance is named after the cell without its
# drive, so NAND2x1:2 gives spare_gNNN_nand2_1 and spare_gNNN_nand2_2
set mix {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] cell count
  set master [$db findMaster $cell$suffix]
  if {$master eq "NULL" || ![string is integer -strict $count]} {
    utl::error FLW 502 "spare mix entry '$entry' names no cell of the kit"
  }
  regexp {^(.*?)x[0-9p]+$} $cell -> kind
  for {set copy 1} {$copy <= $count} {incr copy} {
    lappend mix [list $master "[string tolower $kind]_$copy"]
  }
}

# ==============================================================================
# Free standard-cell area
# ==============================================================================

# Rows, blockages and macros with their halo, as {x0 y0 x1 y1}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc is_free {x y rows keep_outs} {
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# ==============================================================================
# Cells of each unit
# ==============================================================================

# Named cells (registers, clock gates, kept cells) carry their unit's prefix
set unit_of [dict create]
set frontier {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
  set name [$inst getName]
  foreach unit $units {
    if {[string first "$unit." $name] == 0} {
      dict set unit_of $inst $unit
      lappend frontier $inst
      break
    }
  }
}

# An unnamed cell of synthesis or repair joins the unit of the nearest named
# cell in its fanout, found breadth first from the named cells backwards
# Cells on the other side of an instance's inputs (drivers) or outputs (loads)
proc neighbours {inst side} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {$side eq "drivers" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {$side eq "drivers" ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

proc spread {unit_of frontier step} {
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set unit [dict get $unit_of $inst]
      foreach other [neighbours $inst $step] {
        if {[dict exists $unit_of $other] || [[$other getMaster] isBlock]} {
          continue
        }
        if {[[$other getMaster] getType] ne "CORE"} {
          continue
        }
        dict set unit_of $other $unit
        lappend next $other
      }
    }
    set frontier $next
  }
  return $unit_of
}

set unit_of [spread $unit_of $frontier drivers]

# Cells whose fanout reaches no named cell join the nearest in their fan-in
set unit_of [spread $unit_of [dict keys $unit_of] loads]

set points [dict create]
foreach unit $units {
  dict set points $unit {}
}
dict for {inst unit} $unit_of {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend points $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set total 0
dict for {unit cells} $points {
  if {![llength $cells]} {
    utl::error FLW 503 "no placed cell of $unit"
  }
  incr total [llength $cells]
}
if {$group_count < [llength $units]} {
  utl::error FLW 504 "$group_count spare groups for [llength $units] units"
}

# ==============================================================================
# Groups per unit
# ==============================================================================

# Shares follow the cell count, with at least one group a unit; the groups
# left over by rounding down go to the largest remainders
set shares [dict create]
set remainders {}
set given 0
foreach unit $units {
  set quota [expr {double($group_count) * [llength [dict get $points $unit]] / $total}]
  set share [expr {max(1, int($quota))}]
  dict set shares $unit $share
  lappend remainders [list $unit [expr {$quota - $share}]]
  incr given $share
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given == $group_count} {
    break
  }
  if {$given < $group_count} {
    dict incr shares [lindex $entry 0]
    incr given
  }
}
foreach entry [lsort -real -increasing -index 1 $remainders] {
  if {$given <= $group_count} {
    break
  }
  if {[dict get $shares [lindex $entry 0]] > 1} {
    dict incr shares [lindex $entry 0] -1
    incr given -1
  }
}

# ==============================================================================
# Cluster centres
# ==============================================================================

proc nearest {point centres} {
  lassign $point x y
  set best 0
  set best_distance -1
  set index 0
  foreach centre $centres {
    set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Lloyd's k-means on at most 4000 of the unit's cells, started from points
# spread evenly along x
proc cluster {cells count} {
  set step [expr {max(1, [llength $cells] / 4000)}]
  set sample {}
  for {set index 0} {$index < [llength $cells]} {incr index $step} {
    lappend sample [lindex $cells $index]
  }
  set sample [lsort -integer -index 0 $sample]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sample [expr {int(($index + 0.5) * [llength $sample] / $count)}]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $sample {
      set index [nearest $point $centres]
      lassign [lindex $sums $index] x y n
      lset sums $index [list [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}] [expr {$n + 1}]]
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum x y n
      lappend moved [expr {$n ? [list [expr {$x / $n}] [expr {$y / $n}]] : $centre}]
    }
    set centres $moved
  }
  return $centres
}

# A centre in the notch, on a macro, in a halo or in a blockage goes to the
# nearest of the unit's own cells that stands on free rows
proc free_centre {centre cells rows keep_outs} {
  lassign $centre x y
  if {[is_free $x $y $rows $keep_outs]} {
    return [list $x $y 0]
  }
  set best {}
  set best_distance -1
  foreach point $cells {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {($best_distance < 0 || $distance < $best_distance) && [is_free {*}$point $rows $keep_outs]} {
      set best $point
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 505 "no free row near the spare centre ($x, $y)"
  }
  return [list {*}$best 1]
}

# ==============================================================================
# Groups
# ==============================================================================

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width 0
foreach entry $mix {
  incr group_width [[lindex $entry 0] getWidth]
}
incr group_width [$tie_master getWidth]

# The group is laid out in two lines about its centre; detailed placement
# legalizes it
proc place_group {insts x y group_width row_height} {
  set line_width [expr {$group_width / 2}]
  set left [expr {$x - $line_width / 2}]
  set cursor $left
  set line_y [expr {$y - $row_height}]
  foreach inst $insts {
    if {$cursor - $left > $line_width && $line_y < $y} {
      set cursor $left
      set line_y $y
    }
    $inst setLocation $cursor $line_y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
}

set table {}
set group 0
set spare_cells 0
set spare_area 0
set moved_centres 0
foreach unit $units {
  set cells [dict get $points $unit]
  set unit_cells 0
  set unit_area 0
  foreach centre [cluster $cells [dict get $shares $unit]] {
    lassign [free_centre $centre $cells $rows $keep_outs] x y moved
    incr moved_centres $moved
    set prefix [format "spare_g%03d" $group]

    set low [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $low
      }
    }
    $tie setDoNotTouch 1
    set insts [list $tie]

    foreach entry $mix {
      lassign $entry master kind
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $low
        }
      }
      # The tree builder stops on a flop that is dont_touch
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend insts $inst
    }

    # Keeps timing repair from buffering the tie net
    $low setDoNotTouch 1

    place_group $insts $x $y $group_width $row_height
    lappend table [list $prefix $unit [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach inst $insts {
      set master [$inst getMaster]
      incr unit_cells
      set unit_area [expr {$unit_area + [$master getWidth] * [$master getHeight]}]
    }
    incr group
  }
  incr spare_cells $unit_cells
  set spare_area [expr {$spare_area + $unit_area}]
  puts [format "Spares: %-14s %6d unit cells %3d groups %5d cells %8.2f um2" $unit [llength $cells] \
          [dict get $shares $unit] $unit_cells [expr {double($unit_area) / $dbu / $dbu}]]
}

# ==============================================================================
# Revision tie twins
# ==============================================================================

# Each bit's unused twin has an open output and would lie wherever global
# placement left it; it goes beside its used twin, so that a metal change can
# swap them on short wires
set twins 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_regs\.u_revision\.g_bit.*\.)u_(high|low)$} [$inst getName] -> bit side]} {
    continue
  }
  set other [$block findInst "${bit}u_[expr {$side eq "high" ? "low" : "high"}]"]
  if {$other eq "NULL"} {
    utl::error FLW 506 "no twin of [$inst getName]"
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads} {
    continue
  }
  lassign [$other getLocation] x y
  $inst setLocation [expr {$x + [[$other getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  incr twins
}
if {$twins != 8} {
  utl::error FLW 507 "$twins unused revision tie cells, not 8"
}

# ==============================================================================
# Summary
# ==============================================================================

set cell_area [expr {$cell_area + $spare_area}]
puts [format "Spares: %d groups, %d cells, %.2f um2, %.2f%% of the standard-cell area" \
        $group $spare_cells [expr {double($spare_area) / $dbu / $dbu}] [expr {100.0 * $spare_area / $cell_area}]]
puts "Spares: $moved_centres centres moved off keep-outs, $twins revision tie cells moved beside their twins"

set handle [open $::env(REPORTS_DIR)/spare_groups.txt w]
puts $handle [format "%-12s %-14s %9s %9s" group unit x_um y_um]
foreach row $table {
  puts $handle [format "%-12s %-14s %9.3f %9.3f" {*}$row]
}
close $handle

global_connect
