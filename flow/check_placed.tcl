# ------------------------------------------------------------------------------
# check_placed.tcl    Flow guard on a placed database
# ------------------------------------------------------------------------------

# Stops the flow on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.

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
# Macros
# ==============================================================================

set block [ord::get_db_block]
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
puts "Flow guard: constraints, macros and supplies clean"
