# ------------------------------------------------------------------------------
# floorplan.tcl    L outline: the notch is cut away at a north corner
# ------------------------------------------------------------------------------
#
# NOTCH_CORNER = ne (the default) or nw: the corner whose notch is cut away

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ==============================================================================
# Notch
# ==============================================================================

# A third of the width and half the height at the north-east or north-west
# corner, with its inner corner snapped onto the site and row grid of the
# core: the notch is never narrower than a third of the width.
set corner [expr {[info exists ::env(NOTCH_CORNER)] ? $::env(NOTCH_CORNER) : "ne"}]
if {$corner ni {ne nw}} {
  utl::error FLW 103 "NOTCH_CORNER is $corner; the corners are ne and nw"
}
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set notch_y [expr {[$die yMin] + [$die dy] / 2}]
set notch_y [expr {[$core yMin] + (($notch_y - [$core yMin]) / $row_height) * $row_height}]
set notch_top [$die yMax]
if {$corner eq "ne"} {
  set notch_x [expr {[$die xMin] + 2 * [$die dx] / 3}]
  set notch_x [expr {[$core xMin] + (($notch_x - [$core xMin]) / $site_width) * $site_width}]
  set notch_left  $notch_x
  set notch_right [$die xMax]
} else {
  set notch_x [expr {[$die xMin] + ([$die dx] + 2) / 3}]
  set notch_x [expr {[$core xMin] + (($notch_x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  set notch_left  [$die xMin]
  set notch_right $notch_x
}

# A band of ten rows along both notch edges holds no cells either. The
# routing cells that a notch edge cuts keep only a sliver of their tracks,
# and cells right at the edge overfill them.
set band_height [expr {10 * $row_height}]
set band_width  [expr {50 * $site_width}]

puts [format "Notch from (%.3f, %.3f) to (%.3f, %.3f) at the %s corner, with a %.2f um band" \
  [expr {$notch_left / double($dbu)}] [expr {$notch_y / double($dbu)}] [expr {$notch_right / double($dbu)}] \
  [expr {$notch_top / double($dbu)}] [dict get {ne north-east nw north-west} $corner] [expr {$band_height / double($dbu)}]]

# ==============================================================================
# Rows
# ==============================================================================

# Rows beside the notch are rebuilt to end at the band's inner edge, rows in
# the band below the notch to end at the notch's inner edge: the east end of
# a row for a north-east notch, its west end for a north-west one.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_y} {
    set inner [expr {$corner eq "ne" ? $notch_x - $band_width : $notch_x + $band_width}]
  } elseif {[$box yMax] > $notch_y - $band_height} {
    set inner $notch_x
  } else {
    continue
  }
  if {$corner eq "ne" ? [$box xMax] <= $inner : [$box xMin] >= $inner} {
    continue
  }
  set name      [$row getName]
  set row_site  [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set orient    [$row getOrient]
  set direction [$row getDirection]
  set spacing   [$row getSpacing]
  if {$corner eq "ne"} {
    set sites [expr {($inner - $origin_x) / $spacing}]
  } else {
    set sites    [expr {([$box xMax] - $inner) / $spacing}]
    set origin_x $inner
  }
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient $direction $sites $spacing
  }
}

# ==============================================================================
# Keep-outs
# ==============================================================================

odb::dbBlockage_create $block $notch_left $notch_y $notch_right $notch_top
odb::dbBlockage_create $block $notch_left [expr {$notch_y - $band_height}] $notch_right $notch_y
if {$corner eq "ne"} {
  odb::dbBlockage_create $block [expr {$notch_x - $band_width}] $notch_y $notch_x $notch_top
} else {
  odb::dbBlockage_create $block $notch_x $notch_y [expr {$notch_x + $band_width}] $notch_top
}

# No wire, strap or via on any layer
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $notch_left $notch_y $notch_right $notch_top
  }
}
