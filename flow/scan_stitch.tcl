# ------------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by clock gate and placed location
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set core_chains   15
set fabric_chains 1
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# ==============================================================================
# Clock domains
# ==============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a clock net back through buffers, inverters and clock gates to the
# port that feeds it.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 301 "[$inst getName] is clocked from '$port', neither clk nor hclk"
  }
  dict lappend domains $port $inst
}

# ==============================================================================
# Synchronizers
# ==============================================================================

# A synchronizer's first stage must feed its second stage and nothing else, so
# the pair goes into a chain as one unit, first stage ahead.
proc second_stage {inst block} {
  set name [$inst getName]
  if {![regexp {^(.*)\.meta_q(.*)$} $name -> prefix suffix]} {
    return NULL
  }
  set second [$block findInst "${prefix}.sync_q${suffix}"]
  if {$second eq "NULL"} {
    utl::error FLW 302 "no second stage for $name"
  }
  return $second
}

# ==============================================================================
# Chain order
# ==============================================================================

# The tree builder gives each clock gate a subtree of its own, balanced only
# coarsely against the others, so a QN to SI link between flops of two gates
# carries their skew with no logic to absorb it. Flops are therefore chained
# gate by gate: a chain crosses from one gate's flops to another's only where
# it must, and within a gate it follows the placement, so that neighbours
# share a leaf of the tree.

# Nearest clock gate above a flop, through buffers and inverters, or the
# clock port's name for a flop on the free-running clock
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell getName]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  utl::error FLW 304 "no clock gate or port found above [$inst getName]"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Units in nearest-neighbour order from a start point; returns the flops and
# the point where the walk ends
proc walk {units start} {
  set flops {}
  set here  $start
  while {[llength $units]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set d [distance $here $unit]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set unit  [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend flops {*}[lindex $unit 2]
    set here [lrange $unit 0 1]
  }
  return [list $flops $here]
}

proc centroid {units} {
  set x 0
  set y 0
  foreach unit $units {
    set x [expr {$x + [lindex $unit 0]}]
    set y [expr {$y + [lindex $unit 1]}]
  }
  set n [llength $units]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# A chain's pieces (one gate's units each) run north along the chain's west
# half and back south along its east half, so that the chain starts and ends
# near the scan pins on the south edge
proc chain_order {pieces} {
  set marked {}
  foreach piece $pieces {
    lappend marked [list {*}[centroid $piece] $piece]
  }
  set marked [lsort -integer -index 0 $marked]
  set half [expr {[llength $marked] / 2}]
  set west [lsort -integer -index 1 [lrange $marked 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $marked $half end]]
  set flops {}
  set here  [list [lindex [lindex $marked 0] 0] 0]
  foreach piece [concat $west $east] {
    lassign [walk [lindex $piece 2] $here] walked here
    lappend flops {*}$walked
  }
  return $flops
}

proc order_chains {insts count block} {
  set seconds {}
  foreach inst $insts {
    set second [second_stage $inst $block]
    if {$second ne "NULL"} {
      lappend seconds $second
    }
  }

  # Units (a flop, or a synchronizer's two stages) grouped by clock gate
  set groups [dict create]
  foreach inst $insts {
    if {$inst in $seconds} {
      continue
    }
    set second [second_stage $inst $block]
    set members [expr {$second eq "NULL" ? [list $inst] : [list $inst $second]}]
    dict lappend groups [clock_gate $inst] [list {*}[center $inst] $members]
  }

  # Gates from west to east by the centre of their flops, each gate's units
  # from west to east within it, cut into chains of equal length
  set ordered {}
  dict for {gate units} $groups {
    lappend ordered [list {*}[centroid $units] [lsort -integer -index 0 $units]]
  }
  set ordered [lsort -integer -index 0 $ordered]

  set total [llength $insts]
  set chains {}
  set pieces {}
  set piece  {}
  set taken  0
  foreach group $ordered {
    foreach unit [lindex $group 2] {
      lappend piece $unit
      incr taken [llength [lindex $unit 2]]
      if {[llength $chains] < $count - 1 && $taken >= ($total * ([llength $chains] + 1)) / $count} {
        lappend pieces $piece
        lappend chains [chain_order $pieces]
        set pieces {}
        set piece  {}
      }
    }
    if {[llength $piece]} {
      lappend pieces $piece
      set piece {}
    }
  }
  lappend chains [chain_order $pieces]
  puts "Scan order: [dict size $groups] clock gates and ports, [llength $insts] flops in $count chains"
  return $chains
}

# ==============================================================================
# Stitching
# ==============================================================================

# New buffers go at the nearest point of the core; detailed placement
# legalizes them.
proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_buffer {block master name input output x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_near $buffer $x $y
  return $buffer
}

proc stitch {block master index flops} {
  # Scan input, buffered at its pin
  set in_net [$block findNet "scan_in\[$index\]"]
  set pin    [lindex [$in_net getBTerms] 0]
  lassign [$pin getFirstPinLocation] ok pin_x pin_y
  set si_net [odb::dbNet_create $block "scan_in_${index}_buffered"]
  new_buffer $block $master "scan_in_${index}_buffer" $in_net $si_net $pin_x $pin_y

  # QN to SI along the chain; SDFH has only QN, so the chain inverts at every stage
  foreach flop $flops {
    [$flop findITerm SI] connect $si_net
    set qn [$flop findITerm QN]
    set si_net [$qn getNet]
    if {$si_net eq "NULL"} {
      set si_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $qn connect $si_net
    }
  }

  # Scan output: the RTL ties it low, so the tie cell behind the port buffer
  # gives way to the last flop of the chain
  set out_net [$block findNet "scan_out\[$index\]"]
  set driver  [driver_of $out_net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set port_buffer [$driver getInst]
    set tied [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $si_net
    set out_net $tied
  } else {
    set port_buffer NULL
  }
  set tie [driver_of $out_net]
  if {$tie ne "NULL"} {
    set tie_inst [$tie getInst]
    if {![string match TIELO* [[$tie_inst getMaster] getName]]} {
      utl::error FLW 303 "scan_out\[$index\] is driven by [$tie_inst getName], not a tie cell"
    }
    odb::dbInst_destroy $tie_inst
  }
  if {$port_buffer eq "NULL"} {
    set pin [lindex [$out_net getBTerms] 0]
    lassign [$pin getFirstPinLocation] ok pin_x pin_y
    new_buffer $block $master "scan_out_${index}_buffer" $si_net $out_net $pin_x $pin_y
  } elseif {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
  return [llength $flops]
}

set lengths {}
set index 0
foreach {port count} [list clk $core_chains hclk $fabric_chains] {
  foreach chain [order_chains [dict get $domains $port] $count $block] {
    lappend lengths "$index:$port:[stitch $block $buffer_master $index $chain]"
    incr index
  }
}

puts "Scan chains (index:clock:length): $lengths"

# Supplies of the new buffers
global_connect
