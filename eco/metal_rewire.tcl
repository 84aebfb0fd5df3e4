# ------------------------------------------------------------------------------
# metal_rewire.tcl    Metal-only rewiring of a routed base
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(METAL_START_ODB) $::env(METAL_START_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] patch_lines.tcl]
set patch [read_patch $::env(METAL_PATCH)]

# ==============================================================================
# Base as read
# ==============================================================================

proc cell_places {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}

proc wire_sizes {block} {
  set result [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set result [$net getName] [list [$wire length] [$wire getLength]]
    }
  }
  return $result
}

set cells_before [cell_places $block]
set wires_before [wire_sizes $block]

# ==============================================================================
# Cells that the base offers
# ==============================================================================

# Function of a master: its name without drive, threshold and library
proc kind_of {master_name} {
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+[a-z]*_} $master_name -> kind]} {
    return $master_name
  }
  if {[string match DFF* $kind]} {
    return SDFH
  }
  return $kind
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc is_open {inst} {
  set net [[output_of $inst] getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict lappend spares [kind_of [[$inst getMaster] getName]] $inst
  }
}
set spare_count 0
dict for {kind list} $spares {
  incr spare_count [llength $list]
}
puts "METAL spare cells in the base: $spare_count"

# Nearest spare of a kind whose output is open and that this patch has not taken
set taken [dict create]
proc nearest_spare {kind x y} {
  upvar #0 spares spares taken taken
  set best NULL
  set best_distance inf
  if {[dict exists $spares $kind]} {
    foreach inst [dict get $spares $kind] {
      if {[dict exists $taken [$inst getName]] || ![is_open $inst]} {
        continue
      }
      lassign [center $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return $best
}

# ==============================================================================
# Edit
# ==============================================================================

# The incremental global route must be opened before the first edit
global_route -start_incremental

# dont_touch is cleared on every cell and net that the edit takes and is put
# back as it was once the route is done
set touched_nets [dict create]
set kept [dict create]
set used [dict create]
proc touch {object} {
  upvar #0 touched_nets touched_nets kept kept
  if {$object eq "NULL"} {
    return
  }
  if {[string match *dbNet* $object]} {
    dict set touched_nets [$object getName] $object
  }
  if {![dict exists $kept $object]} {
    dict set kept $object [$object isDoNotTouch]
  }
  $object setDoNotTouch 0
}

proc use {label inst} {
  upvar #0 used used taken taken
  if {![dict exists $taken [$inst getName]]} {
    dict incr used $label
    dict set taken [$inst getName] 1
  }
}

# Net that an output drives, made when the output is open
proc output_net {inst name} {
  upvar #0 block block
  set iterm [output_of $inst]
  touch $inst
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  touch [$iterm getNet]
  return [$iterm getNet]
}

proc move_pin {iterm net} {
  touch [$iterm getInst]
  touch [$iterm getNet]
  touch $net
  $iterm disconnect
  $iterm connect $net
}

# A pin that leaves a revision tie takes the other tie of the same bit;
# any other constant takes the nearest spare tie of its value
proc tie_net {iterm value} {
  set kind [expr {$value ? "TIEHI" : "TIELO"}]
  set driver_inst NULL
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver_inst [$other getInst]
    }
  }
  if {$driver_inst ne "NULL"
      && [regexp {^u_regs\.u_revision\.g_bit\[[0-9]+\]\.u_(high|low)$} [string map {\\ {}} [$driver_inst getName]]]} {
    upvar #0 block block
    regsub {u_(high|low)$} [$driver_inst getName] [expr {$value ? {u_high} : {u_low}}] twin_name
    set twin [$block findInst $twin_name]
    if {$twin eq "NULL" || [kind_of [[$twin getMaster] getName]] ne $kind} {
      error "no $kind twin $twin_name for [[$iterm getInst] getName]"
    }
    use "revision tie" $twin
    return [output_net $twin "metal_[string map {. _ [ _ ] _ \\ {}} [$twin getName]]"]
  }
  lassign [pin_xy $iterm] x y
  set tie [nearest_spare $kind $x $y]
  if {$tie eq "NULL"} {
    error "no spare $kind for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: that change needs base layers"
  }
  use "spare $kind" $tie
  return [output_net $tie "metal_[$tie getName]"]
}

# Each new cell of the patch is a spare of its function. Its target is the
# mean of the drivers of the start nets that it reads, the start pins moved
# onto its output and the targets of the new cells beside it; clock pins are
# left out, since the clock is taken from the nearest leaf.
set cells   [dict get $patch cells]
set masters [dict get $patch masters]
set pins    [dict get $patch pins]
set ends    [dict get $patch ends]

set readers [dict create]
foreach item $ends {
  lassign $item inst_name pin_name net_name
  dict lappend readers $net_name [list $inst_name $pin_name]
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_xy $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

set anchors   [dict create]
set neighbors [dict create]
set net_cells [dict create]
foreach name $cells {
  set points {}
  dict set neighbors $name {}
  if {[dict exists $pins $name]} {
    foreach item [dict get $pins $name] {
      lassign $item pin_name net_name
      if {$pin_name eq "CLK" || $net_name in {1'b0 1'b1}} {
        continue
      }
      dict lappend net_cells $net_name $name
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        set point [driver_xy $net]
        if {$point ne {}} {
          lappend points $point
        }
      }
      if {[dict exists $readers $net_name]} {
        foreach reader [dict get $readers $net_name] {
          lappend points [center [$block findInst [string map {\\ {}} [lindex $reader 0]]]]
        }
      }
    }
  }
  dict set anchors $name $points
}
dict for {net_name names} $net_cells {
  foreach name $names {
    foreach other $names {
      if {$other ne $name} {
        dict lappend neighbors $name $other
      }
    }
  }
}

set all_points {}
dict for {name points} $anchors {
  lappend all_points {*}$points
}
if {[llength $all_points] == 0} {
  set die [$block getDieArea]
  lappend all_points [list [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]]
}
proc mean_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}
set target [dict create]
foreach name $cells {
  dict set target $name [mean_of $all_points]
}
for {set round 0} {$round < 20} {incr round} {
  foreach name $cells {
    set points [dict get $anchors $name]
    foreach other [dict get $neighbors $name] {
      lappend points [dict get $target $other]
    }
    if {[llength $points] > 0} {
      dict set target $name [mean_of $points]
    }
  }
}

# A flop's clock pin joins the nearest sink of its clock's tree, so its
# spare is chosen by the distance to its target plus the length of that
# stub; a long stub on a leaf that a clock gate drives breaks the clock
# slew limit
proc clock_sinks {net_name} {
  upvar #0 block block
  set root [$block findNet $net_name]
  set points {}
  if {$root eq "NULL"} {
    return $points
  }
  foreach net [buffer_tree $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend points [pin_xy $iterm]
      }
    }
  }
  return $points
}

proc nearest_clocked_spare {kind x y sinks} {
  upvar #0 spares spares taken taken
  set best NULL
  set best_cost inf
  if {![dict exists $spares $kind]} {
    return NULL
  }
  foreach inst [dict get $spares $kind] {
    if {[dict exists $taken [$inst getName]] || ![is_open $inst]} {
      continue
    }
    lassign [center $inst] cx cy
    set stub inf
    foreach point $sinks {
      set stub [expr {min($stub, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
    }
    set cost [expr {abs($cx - $x) + abs($cy - $y) + $stub}]
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  return $best
}

# Flops on the smallest clock trees, below a gate of a few registers,
# choose first, since a stub there loads a weak driver
set sinks_of [dict create]
set clocked {}
set others {}
foreach name $cells {
  dict set sinks_of $name {}
  foreach item [dict get $pins $name] {
    if {[lindex $item 0] eq "CLK"} {
      dict set sinks_of $name [clock_sinks [lindex $item 1]]
    }
  }
  if {[llength [dict get $sinks_of $name]] > 0} {
    lappend clocked [list [llength [dict get $sinks_of $name]] $name]
  } else {
    lappend others $name
  }
}
set order {}
foreach item [lsort -integer -index 0 $clocked] {
  lappend order [lindex $item 1]
}
lappend order {*}$others

set spare_of [dict create]
foreach name $order {
  set kind [kind_of [dict get $masters $name]]
  lassign [dict get $target $name] x y
  set sinks [dict get $sinks_of $name]
  if {[llength $sinks] > 0} {
    set spare [nearest_clocked_spare $kind $x $y $sinks]
  } else {
    set spare [nearest_spare $kind $x $y]
  }
  if {$spare eq "NULL"} {
    error "no spare $kind for $name ([dict get $masters $name]): that change needs base layers"
  }
  use "spare $kind" $spare
  dict set spare_of $name $spare
  lassign [center $spare] sx sy
  puts [format "METAL %s (%s) is %s, %.1f um from its target" $name [dict get $masters $name] [$spare getName] \
    [expr {double(abs($sx - $x) + abs($sy - $y)) / $dbu}]]
}

# Outputs of the taken spares carry the patch's new nets
set new_nets [dict create]
foreach name $cells {
  set spare [dict get $spare_of $name]
  foreach item [dict get $pins $name] {
    lassign $item pin_name net_name
    if {[[$spare findITerm $pin_name] isOutputSignal]} {
      dict set new_nets $net_name [output_net $spare $net_name]
    }
  }
}

# Inputs of the taken spares: new nets, constants, or the nearest branch of
# a start net. A flop's clock pin takes the nearest leaf of the register's
# clock net in the same way. Pins that the patch leaves out, such as a spare
# flop's scan pins, stay on the group's tie.
foreach name $cells {
  set spare [dict get $spare_of $name]
  lassign [center $spare] x y
  foreach item [dict get $pins $name] {
    lassign $item pin_name net_name
    set iterm [$spare findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "spare [$spare getName] has no pin $pin_name"
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $new_nets $net_name]} {
      move_pin $iterm [dict get $new_nets $net_name]
    } elseif {$net_name in {1'b0 1'b1}} {
      move_pin $iterm [tie_net $iterm [string index $net_name end]]
    } else {
      set root [$block findNet $net_name]
      if {$root eq "NULL"} {
        error "patch net $net_name is neither new nor in the base"
      }
      if {$pin_name eq "CLK"} {
        move_pin $iterm [lindex [nearest_leaf $root $x $y] 0]
      } else {
        move_pin $iterm [lindex [nearest_branch $root $x $y] 0]
      }
    }
  }
}

# Start pins moved to new nets, start nets or constants
foreach item $ends {
  lassign $item inst_name pin_name net_name
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "no pin $inst_name/$pin_name in the base"
  }
  set iterm [$inst findITerm $pin_name]
  if {[dict exists $new_nets $net_name]} {
    set net [dict get $new_nets $net_name]
  } elseif {$net_name in {1'b0 1'b1}} {
    set net [tie_net $iterm [string index $net_name end]]
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "patch net $net_name is neither new nor in the base"
    }
  }
  move_pin $iterm $net
  puts "METAL $inst_name/$pin_name now on [$net getName]"
}

# ==============================================================================
# Routes
# ==============================================================================

dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# A detailed route can stop on a pin without an access point (DRT-1231) of a
# net that was not touched. The wires of the nets that the error names are
# then destroyed too and the route is run once more.
set routed 0
for {set attempt 1} {$attempt <= 2 && !$routed} {incr attempt} {
  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 1} message]} {
    if {$attempt == 2 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set extra 0
    foreach word [regexp -all -inline {\S+} $message] {
      set net [$block findNet [string trim $word "',."]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set touched_nets [$net getName] $net
        incr extra
      }
    }
    puts "METAL detailed route stopped on DRT-1231, $extra more nets cleared"
  } else {
    set routed 1
  }
}

dict for {object value} $kept {
  $object setDoNotTouch $value
}

# ==============================================================================
# Check and save
# ==============================================================================

set cells_after [cell_places $block]
set changed_cells 0
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $place} {
    puts "METAL FAULT cell $name moved, resized or removed"
    incr changed_cells
  }
}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts "METAL FAULT cell $name added"
    incr changed_cells
  }
}
if {$changed_cells > 0} {
  error "the metal ECO changed $changed_cells cells"
}

set wires_after [wire_sizes $block]
set rerouted 0
dict for {name size} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $size} {
    incr rerouted
  }
}
dict for {name size} $wires_before {
  if {![dict exists $wires_after $name]} {
    incr rerouted
  }
}

puts "METAL nets cleared by the edit: [dict size $touched_nets]"
puts "METAL nets rerouted: $rerouted"
dict for {label count} $used {
  puts "METAL cells used: $count $label"
}
puts "METAL cells added, removed, moved or resized: 0"
orfs_write_db $::env(METAL_OUT)
