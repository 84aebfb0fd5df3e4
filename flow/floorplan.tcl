# ------------------------------------------------------------------------------
# floorplan.tcl    L outline: the north-east notch is cut away
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ==============================================================================
# Notch
# ==============================================================================

# A third of the width and half the height at the north-east corner, with its
# corner snapped onto the site and row grid of the core.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set notch_x [expr {[$die xMin] + 2 * [$die dx] / 3}]
set notch_y [expr {[$die yMin] + [$die dy] / 2}]
set notch_x [expr {[$core xMin] + (($notch_x - [$core xMin]) / $site_width) * $site_width}]
set notch_y [expr {[$core yMin] + (($notch_y - [$core yMin]) / $row_height) * $row_height}]
set notch_right [$die xMax]
set notch_top   [$die yMax]

# A band of ten rows along both notch edges holds no cells either. The
# routing cells that a notch edge cuts keep only a sliver of their tracks,
# and cells right at the edge overfill them.
set band_height [expr {10 * $row_height}]
set band_width  [expr {50 * $site_width}]

puts [format "Notch from (%.3f, %.3f) to the north-east corner, with a %.2f um band" \
  [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}] [expr {$band_height / double($dbu)}]]

# ==============================================================================
# Rows
# ==============================================================================

# Rows beside the notch are rebuilt to end at the band's west edge, rows in
# the band below the notch to end at the notch's west edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_y} {
    set row_end [expr {$notch_x - $band_width}]
  } elseif {[$box yMax] > $notch_y - $band_height} {
    set row_end $notch_x
  } else {
    continue
  }
  if {[$box xMax] <= $row_end} {
    continue
  }
  set name      [$row getName]
  set row_site  [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set orient    [$row getOrient]
  set direction [$row getDirection]
  set spacing   [$row getSpacing]
  set sites     [expr {($row_end - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient $direction $sites $spacing
  }
}

# ==============================================================================
# Keep-outs
# ==============================================================================

odb::dbBlockage_create $block $notch_x $notch_y $notch_right $notch_top
odb::dbBlockage_create $block $notch_x [expr {$notch_y - $band_height}] $notch_right $notch_y
odb::dbBlockage_create $block [expr {$notch_x - $band_width}] $notch_y $notch_x $notch_top

# No wire, strap or via on any layer
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y $notch_right $notch_top
  }
}
