# ------------------------------------------------------------------------------
# post_cts.tcl    Clock gates hoisted, SRAM clock taps, timing repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ==============================================================================
# Constraints
# ==============================================================================

# Port delays count from the mean clock arrival at the registers, which only
# exists now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ==============================================================================
# Clock gates at their branch points
# ==============================================================================

# The tree builder treats a clock gate as a sink of the tree above it, and
# pads a shallow gate's branch with buffers that drive nothing but the next
# buffer or the gate. Those buffers run whenever the tree above runs. Each
# gate is moved to the top of such a chain, where its branch leaves the
# shared tree, and the chain then follows the gate, so that the buffers stop
# with the gate. The path from the branch to the registers keeps its cells
# and, nearly, its wires: the gate takes the place of the chain's first
# buffer, and the chain's last buffer drives the gate's old output net.

proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && ![llength [$net getBTerms]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set hoisted 0
set moved_buffers 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  # Chain above the gate, nearest buffer first
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && [only_load $net]} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]] ||
        ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $chain]} {
    continue
  }
  set top    [lindex $chain end]
  set bottom [lindex $chain 0]
  set branch [[$top findITerm A] getNet]
  set below  [[$bottom findITerm Y] getNet]
  set gated  [[$gate findITerm GCLK] getNet]

  # branch -> gate -> top ... bottom -> the gate's old output net
  [$gate findITerm CLK] disconnect
  [$gate findITerm GCLK] disconnect
  [$top findITerm A] disconnect
  [$bottom findITerm Y] disconnect
  set link [odb::dbNet_create $block "[$gate getName]_hoisted"]
  $link setSigType CLOCK
  [$gate findITerm CLK] connect $branch
  [$gate findITerm GCLK] connect $link
  [$top findITerm A] connect $link
  [$bottom findITerm Y] connect $gated
  if {[llength [$below getITerms]] == 0 && [llength [$below getBTerms]] == 0} {
    odb::dbNet_destroy $below
  }
  lassign [$top getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr hoisted
  incr moved_buffers [llength $chain]
}
puts "Clock gates: $hoisted moved to their branch points, $moved_buffers buffers now behind them"
detailed_placement
estimate_parasitics -placement

# ==============================================================================
# SRAM clock taps
# ==============================================================================

# The tree builder balanced each group of RAMs behind its tap with the
# registers. Each tap is now hung on an earlier net of its own branch,
# through delay stages where the lead needs them, and the buffers left
# without a load are removed.

# Nets on the way from the clock port to a tap, nearest first
proc ancestors {net} {
  set found {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    lappend found $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# Clock arrival at a pin midway between early and late, as the register mean
# is taken, at the corner where the RAM inputs' hold binds
proc mid_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::env(SRAM_CLOCK_CORNER) -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 501 "no rising core_clk arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Lead of a group's RAM pins over the register mean, on average. The mean is
# taken anew each time, since a tap's load on a high net of the tree moves
# the registers below that net as well.
proc group_lead {pins} {
  set mean [mean_clock_arrival core_clk $::env(SRAM_CLOCK_CORNER)]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + $mean - [mid_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# Hangs the tap on the net through a number of delay stages
proc hang_tap {tap net stages} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set tap_inst [$block findInst $tap]
  unset_dont_touch $tap
  set old {}
  foreach inst [$block getInsts] {
    if {[string match ${tap}_delay* [$inst getName]]} {
      unset_dont_touch [$inst getName]
      lappend old $inst
    }
  }
  foreach inst $old {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  set input [$tap_inst findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  set location [lmap value [$tap_inst getLocation] {expr {$value / double($dbu)}}]
  set cells [list $tap]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lappend cells [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $tap/A] \
      -location $location -buffer_name ${tap}_delay$stage -net_name ${tap}_delay$stage]]
  }
  foreach cell $cells {
    set_dont_touch $cell
  }
  estimate_parasitics -placement
}

# Buffers that drive nothing, from the net up
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $feed
  }
}

# Buffers in a tap's subtree that only drive the next buffer are delay that
# the tree builder put in to balance the RAMs; they are taken out, so that the
# tap can reach the lead from a nearer net
proc strip_chains {tap} {
  set block [ord::get_db_block]
  set removed 0
  set pending [list [[[$block findInst $tap] findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      set loads [lmap load [$out getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set load [lindex $loads 0]
        $load disconnect
        $load connect $net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        lappend pending $net
        break
      }
      lappend pending $out
    }
  }
  return $removed
}

set lead        $::env(SRAM_CLOCK_LEAD)
set corner      $::env(SRAM_CLOCK_CORNER)
set stage_delay [expr {$corner eq "fast" ? 10.0 : 16.0}]
set mean        [mean_clock_arrival core_clk $corner]
puts [format "SRAM taps: register mean %.1f ps at the %s corner, lead %.1f ps wanted" $mean $corner $lead]

# Each tap is tried on the nets of its branch, up to six levels above its
# driver, with the delay stages that bring the group's average lead nearest
# the wanted one. Moving one tap moves the registers a little, so both are
# set again until every group lies within 8 ps of the lead, three times at
# most.
foreach entry $::sram_taps {
  puts "SRAM tap [lindex $entry 0]: [strip_chains [lindex $entry 0]] chained buffers taken out"
}
estimate_parasitics -placement
for {set pass 1} {$pass <= 3} {incr pass} {
  set settled 1
  foreach entry $::sram_taps {
    if {abs([group_lead [lindex $entry 1]] - $lead) > 8.0} {
      set settled 0
    }
  }
  if {$pass > 1 && $settled} {
    break
  }
  foreach entry $::sram_taps {
    lassign $entry tap pins
    set home [[[$block findInst $tap] findITerm A] getNet]
    while {[string match ${tap}_delay* [[[lindex [lmap iterm [$home getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst] getName]]} {
      set stage [[lindex [lmap iterm [$home getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
      set home [[$stage findITerm A] getNet]
    }
    set before [group_lead $pins]
    set best {}
    foreach net [lrange [ancestors $home] 0 6] {
      hang_tap $tap $net 0
      set ahead  [group_lead $pins]
      set stages [expr {max(0, min(8, round(($ahead - $lead) / $stage_delay)))}]
      foreach count [lsort -unique -integer [list [expr {max(0, $stages - 1)}] $stages [expr {$stages + 1}]]] {
        hang_tap $tap $net $count
        set ahead [group_lead $pins]
        if {![llength $best] || abs($ahead - $lead) < [lindex $best 0]} {
          set best [list [expr {abs($ahead - $lead)}] $net $count]
        }
      }
    }
    lassign $best gap net count
    hang_tap $tap $net $count
    if {$net ne $home} {
      remove_dangling $home
    }
    puts [format "SRAM tap %-20s pass %d: %6.1f ps ahead before, on %-24s with %d delay stages, %6.1f ps ahead" \
      $tap $pass $before [$net getName] $count [group_lead $pins]]
  }
}
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk $corner]
foreach entry $::sram_taps {
  foreach pin [lindex $entry 1] {
    puts [format "SRAM clock %-32s %6.1f ps ahead of the register mean at the %s corner" $pin [expr {$mean - [mid_arrival $pin]}] $corner]
  }
}
detailed_placement

# ==============================================================================
# Tree
# ==============================================================================

report_clock_skew -digits 1
report_clock_latency -digits 1

# ==============================================================================
# Timing repair
# ==============================================================================

# Repair may otherwise resize tree buffers within the skew limit, which moves
# the registers away from the RAM taps set above
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
