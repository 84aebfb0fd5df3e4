# ------------------------------------------------------------------------------
# macros.tcl    SRAM placement in the north row and the foot
# ------------------------------------------------------------------------------
#
# The notch and the north arm are found in the floorplan's database: the
# notch as the placement blockage at a north corner of the die, the arm as
# the rows above the notch's lower edge.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set die_width   [expr {[$die dx] / double($dbu)}]
set die_height  [expr {[$die dy] / double($dbu)}]

# The notch: the hard placement blockage that touches the die's north edge
# and its east or west edge
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMax] == [$die yMax] && ([$box xMax] == [$die xMax] || [$box xMin] == [$die xMin])} {
    lappend notch $box
  }
}
if {[llength $notch] != 1} {
  utl::error FLW 103 "[llength $notch] placement blockages at a north corner of the die, one expected"
}
set notch       [lindex $notch 0]
set notch_y     [expr {[$notch yMin] / double($dbu)}]
set notch_east  [expr {[$notch xMax] == [$die xMax]}]

# The north arm: the span of the rows above the notch's lower edge
set arm_left  {}
set arm_right {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$notch yMin]} {
    set left  [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {$arm_left eq "" || $left < $arm_left} {
      set arm_left $left
    }
    if {$arm_right eq "" || $right > $arm_right} {
      set arm_right $right
    }
  }
}
if {$arm_left eq ""} {
  utl::error FLW 104 "no row above the notch's lower edge"
}

# Macro pins are on M4, whose tracks repeat every 0.048 um from 0.012; the
# first pin centre lies 0.060 um above the origin, so origins go on 0.048 steps.
set pin_grid 0.048

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 101 "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ==============================================================================
# North row
# ==============================================================================

# West to east along the north edge of the north arm, from the arm's west
# end: the die's west edge beside a north-east notch, the band east of a
# north-west notch. The weight RAM thus stands as near the west edge's input
# pins as the arm allows. Pins are on the west edge in R0 and on the east edge
# in MY, so each pair stands back to back and pin edges face across channels
# that open to the south.
set weight_channel 16.0
set state_channel  12.0
set macro_height   84.0

set north_y [snap_down [expr {$core_top - $macro_height}] $pin_grid]

set weight_ram [find_macro u_wrow.u_ram.u_macro]
set x [expr {$notch_east ? $core_left : $arm_left}]
put_macro $weight_ram $x $north_y MY
set x [expr {$x + [macro_width $weight_ram] + $weight_channel}]

set pairs {
  {u_state.u_ram_ul0.u_macro u_state.u_ram_ul1.u_macro}
  {u_state.u_ram_ul2.u_macro u_state.u_ram_up0.u_macro}
  {u_state.u_ram_up1.u_macro u_state.u_ram_up2.u_macro}
}
foreach pair $pairs {
  lassign $pair west_name east_name
  set west [find_macro $west_name]
  set east [find_macro $east_name]
  put_macro $west $x $north_y R0
  set x [expr {$x + [macro_width $west]}]
  put_macro $east $x $north_y MY
  set x [expr {$x + [macro_width $east] + $state_channel}]
}

set arm_end [expr {$notch_east ? [$notch xMin] / double($dbu) : $core_right}]
if {$x > $arm_end} {
  utl::error FLW 102 "north row ends at $x um, beyond the north arm ($arm_end um)"
}

# ==============================================================================
# Foot
# ==============================================================================

# The upper-right RAMs stand at the east end of the foot, UR0 facing the
# logic to the west and UR1 and UR2 across a channel. Their clock, enable and
# address pins are at the top, so a gap below the notch's lower edge keeps
# the routing there from crowding against a north-east notch's obstructions;
# below a north-west notch the same gap widens the band of rows between the
# group and the north row.
set notch_gap 4.32
set foot_y [snap_down [expr {$notch_y - $notch_gap - $macro_height}] $pin_grid]

set ur0 [find_macro u_state.u_ram_ur0.u_macro]
set ur1 [find_macro u_state.u_ram_ur1.u_macro]
set ur2 [find_macro u_state.u_ram_ur2.u_macro]

set x [expr {$core_right - [macro_width $ur0] - [macro_width $ur1] - [macro_width $ur2] - $state_channel}]
put_macro $ur0 $x $foot_y R0
set x [expr {$x + [macro_width $ur0]}]
put_macro $ur1 $x $foot_y MY
set x [expr {$x + [macro_width $ur1] + $state_channel}]
put_macro $ur2 $x $foot_y R0

# ==============================================================================
# Check
# ==============================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-28s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
