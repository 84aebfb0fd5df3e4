# ------------------------------------------------------------------------------
# apply_patch.tcl    Functional ECO on the routed start database
# ------------------------------------------------------------------------------

# A start net named on a pin stands for its buffer tree: the pin takes the
# branch of the same polarity nearest to the new cell, so the cells that die
# are found again here, and a listed cell that still drives a load stays.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)

# ==============================================================================
# Patch
# ==============================================================================

source [file join [file dirname [info script]] patch_lines.tcl]
set patch       [read_patch $::env(ECO_PATCH)]
set cells       [dict get $patch cells]
set cell_master [dict get $patch masters]
set cell_pins   [dict get $patch pins]
set ends        [dict get $patch ends]
set listed_dead [dict get $patch dead]

# ==============================================================================
# Timing before
# ==============================================================================

estimate_parasitics -global_routing
set end_pins {}
foreach item $ends {
  lassign $item inst_name pin_name
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[string map {\\ {}} $inst_name]/$pin_name"]]
  if {$pin eq ""} {
    error "no pin $inst_name/$pin_name in the start"
  }
  lappend end_pins $pin
}

proc report_slack {label pins} {
  puts "ECO $label: setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"
  foreach pin $pins {
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts "ECO $label endpoint $name setup [format %.1f $setup] ps hold [format %.1f $hold] ps"
  }
}

report_slack before $end_pins

# ==============================================================================
# Edits
# ==============================================================================

remove_fillers
global_route -start_incremental

set touched_nets [dict create]
proc touch {net} {
  upvar #0 touched_nets touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] $net
  }
}

# Start nets that the new cells read, and the drivers of the moved pins,
# which may die once the pins are moved
set old_drivers {}
foreach item $ends {
  lassign $item inst_name pin_name
  set inst  [$block findInst [string map {\\ {}} $inst_name]]
  set iterm [$inst findITerm $pin_name]
  set net   [$iterm getNet]
  touch $net
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend old_drivers [[$other getInst] getName]
    }
  }
  $iterm disconnect
}

# New nets
set new_nets [dict create]
proc net_of {name} {
  upvar #0 new_nets new_nets block block
  if {[dict exists $new_nets $name]} {
    return [dict get $new_nets $name]
  }
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set net [odb::dbNet_create $block $name]
  dict set new_nets $name $net
  return $net
}

foreach name $cells {
  set master [$db findMaster [dict get $cell_master $name]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell_master $name]"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name exists in the start"
  }
  odb::dbInst_create $block $master $name
}

# Output pins first, so that every new net has its driver
foreach name $cells {
  set inst [$block findInst $name]
  foreach item [dict get $cell_pins $name] {
    lassign $item pin_name net_name
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "no pin $name/$pin_name"
    }
    if {[$iterm isOutputSignal]} {
      set net [net_of $net_name]
      $iterm connect $net
      touch $net
    }
  }
}

# Inputs on new nets now, on start nets once the new cells have places
set start_reads {}
foreach name $cells {
  set inst [$block findInst $name]
  foreach item [dict get $cell_pins $name] {
    lassign $item pin_name net_name
    set iterm [$inst findITerm $pin_name]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $new_nets $net_name]} {
      $iterm connect [dict get $new_nets $net_name]
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "patch net $net_name is neither new nor in the start"
    }
    lappend start_reads [list $iterm $net]
  }
}
foreach item $ends {
  lassign $item inst_name pin_name net_name
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  set net  [net_of $net_name]
  [$inst findITerm $pin_name] connect $net
  touch $net
}

# Every new net must have a driver
dict for {name net} $new_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "new net $name has $drivers drivers"
  }
}

# ==============================================================================
# Places
# ==============================================================================

# Each new cell goes to the middle of what it drives, those that feed new
# cells after the cells that they feed
set placed [dict create]
for {set round 0} {$round < [llength $cells] + 1} {incr round} {
  foreach name $cells {
    if {[dict exists $placed $name]} {
      continue
    }
    set inst [$block findInst $name]
    set points {}
    set ready 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set load_inst [[$load getInst] getName]
        if {[lsearch -exact $cells $load_inst] >= 0} {
          if {![dict exists $placed $load_inst]} {
            set ready 0
            break
          }
          lappend points [dict get $placed $load_inst]
        } else {
          lappend points [pin_xy $load]
        }
      }
    }
    if {!$ready} {
      continue
    }
    if {[llength $points] == 0} {
      error "new cell $name drives nothing"
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    dict set placed $name [list $x $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
if {[dict size $placed] != [llength $cells]} {
  error "new cells without a place: [dict size $placed] of [llength $cells]"
}

# A start net read by a new cell is taken where its buffer tree comes nearest
foreach item $start_reads {
  lassign $item iterm root
  lassign [dict get $placed [[$iterm getInst] getName]] x y
  lassign [nearest_branch $root $x $y] best best_distance
  $iterm connect $best
  touch $best
  puts "ECO [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads [$best getName] (tree of [$root getName], [format %.1f [expr {$best_distance / double($dbu)}]] um)"
}

# ==============================================================================
# Dead cells
# ==============================================================================

proc output_loads {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr count [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  return $count
}

set removed {}
set worklist $old_drivers
while {[llength $worklist] > 0} {
  set name [lindex $worklist 0]
  set worklist [lrange $worklist 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
      || [string match TIE* [$master getName]] || [output_loads $inst] > 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
      continue
    }
    touch $net
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend worklist [[$other getInst] getName]
      }
    }
    $iterm disconnect
  }
  lappend removed [$inst getName]
  puts "ECO removed [$inst getName] ([$master getName])"
  odb::dbInst_destroy $inst
}

foreach name $listed_dead {
  if {[$block findInst $name] ne "NULL"} {
    puts "ECO kept $name: it still drives the branch taken by a new cell"
  }
}

# ==============================================================================
# Legal places
# ==============================================================================

# Start cells are locked, so only the new cells move to free sites
set unlocked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
dict for {name point} $placed {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  puts "ECO placed $name ([[$inst getMaster] getName]) at [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]"
}
check_placement

# ==============================================================================
# Routes
# ==============================================================================

dict for {name net} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets rerouted: [dict size $touched_nets]"
global_route -end_incremental

estimate_parasitics -global_routing
report_slack "after global route" $end_pins

detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1

# ==============================================================================
# Fill and save
# ==============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
