# ------------------------------------------------------------------------------
# spare_report.tcl    Spare groups counted in a stage database
# ------------------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set handle [open $::env(SPARE_TABLE)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign $line group unit x y
  dict set centres $group [list $unit [expr {$x * $dbu}] [expr {$y * $dbu}]]
}
close $handle

# ==============================================================================
# Cells by group
# ==============================================================================

set problems {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  if {![dict exists $centres $group]} {
    lappend problems "[$inst getName] belongs to no listed group"
    continue
  }
  dict lappend members $group $inst
  set master [$inst getMaster]
  if {![$master isSequential] && ![$inst isDoNotTouch]} {
    lappend problems "[$inst getName] is no longer dont_touch"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
}

set sizes {}
set worst 0
set worst_group ""
dict for {group centre} $centres {
  lassign $centre unit x y
  if {![info exists members] || ![dict exists $members $group]} {
    lappend problems "$group has no cell left"
    continue
  }
  set insts [dict get $members $group]
  lappend sizes [llength $insts]
  dict lappend unit_cells $unit {*}$insts
  foreach inst $insts {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_group $group
    }
  }
}
set sizes [lsort -integer -unique $sizes]
if {[llength $sizes] > 1} {
  lappend problems "groups hold $sizes cells"
}

# ==============================================================================
# Summary
# ==============================================================================

set total 0
set total_area 0
dict for {unit insts} $unit_cells {
  set area 0
  foreach inst $insts {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  incr total [llength $insts]
  set total_area [expr {$total_area + $area}]
  puts [format "%-14s %5d cells %8.2f um2" $unit [llength $insts] [expr {double($area) / $dbu / $dbu}]]
}
puts [format "Spares in %s: %d groups of %s cells, %d cells, %.2f um2, farthest cell %.1f um from its centre (%s)" \
        [file tail $::env(ODB)] [dict size $centres] [join $sizes /] $total [expr {double($total_area) / $dbu / $dbu}] \
        [expr {double($worst) / $dbu}] $worst_group]
foreach problem [lrange $problems 0 9] {
  puts "FAULT: $problem"
}
if {[llength $problems]} {
  utl::error FLW 801 "[llength $problems] faults among the spare cells"
}
