# ------------------------------------------------------------------------------
# check_placed.tcl    Flow guard on a placed database
# ------------------------------------------------------------------------------

# Stops the flow on an unconstrained endpoint, a register without a clock,
# a constraint that matches nothing, an illegal macro or an unconnected
# supply.

set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                  SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $nldm/asap7sc7p5t_[format $family $vt]
  }
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_256x256.lib
read_db $::env(ODB)

set faults 0
proc fault {text} {
  upvar #0 faults faults
  puts "FAULT: $text"
  incr faults
}

# ==============================================================================
# Constraints
# ==============================================================================

# Objects that match nothing are only warned of (STA-0349, -0363, -0366 and
# -0471), which the recipe around this script greps for in its log
read_sdc $::env(SDC)

check_setup -unconstrained_endpoints > $::env(GUARD_DIR)/unconstrained.txt
set handle [open $::env(GUARD_DIR)/unconstrained.txt]
set text [read $handle]
close $handle
if {[regexp {unconstrained endpoint} $text]} {
  check_setup -verbose -unconstrained_endpoints
  fault "unconstrained endpoints: [string trim $text]"
}

# ==============================================================================
# Spare flops
# ==============================================================================

# A spare flop is a spare_gNNN_ cell whose clock pin lies on its own group's
# tie net, spare_gNNN_low. It has no clock, so it is set aside and counted.
# Any other flop whose clock pin is tied or open has no clock either, and
# timing does not report it, so it is a fault here.
set block [ord::get_db_block]

proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set spare_flops 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set name [$inst getName]
    set net  [$iterm getNet]
    if {$net eq "NULL"} {
      fault "clock pin of $name is open"
    } elseif {[tie_driver $net] eq "NULL"} {
      incr registers
    } elseif {[regexp {^(spare_g[0-9]+)_} $name -> group] && [$net getName] eq "${group}_low"} {
      incr spare_flops
    } else {
      fault "clock pin of $name is tied by [[tie_driver $net] getName]"
    }
  }
}
puts "Registers: $registers clocked, $spare_flops spare flops set aside"

# ==============================================================================
# Macros
# ==============================================================================

set die   [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    fault "$name is turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "$name lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fault "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 10} {
  fault "[llength $macros] macros, not 10"
}

# ==============================================================================
# Supplies
# ==============================================================================

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_pins < 5} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  fault "$open_pins supply pins on no net"
}

# Cells are not legal yet, so the grid is checked as at the floorplan
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fault "$net grid: $message"
  }
}

if {$faults} {
  utl::error FLW 401 "$faults faults in the placed design"
}
puts "Flow guard: constraints, registers, macros and supplies clean ($spare_flops spare flops)"
