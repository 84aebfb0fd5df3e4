# ------------------------------------------------------------------------------
# metal_paths.tcl    Spares in use and the slack of their paths
# ------------------------------------------------------------------------------

# One corner a session (CORNER names it), with DEF, SPEF, SDC, LEFS and LIBS
# from the environment as read_routed.tcl takes them
source [file join [file dirname [info script]] read_routed.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc slack_of {pin_name kind} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    return "none"
  }
  set value [get_property $pin $kind]
  if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20} {
    return "untimed"
  }
  return [format "%.1f" $value]
}

# A spare is in use when its output drives a load or, for a flop, its clock
# is off the group's tie
set used 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![string match spare_g* $name] || [string match *_tie $name]} {
    continue
  }
  set output NULL
  set clock NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock $iterm
    }
  }
  set loads {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach other [[$output getNet] getITerms] {
      if {$other ne $output} {
        lappend loads $other
      }
    }
  }
  set clocked [expr {$clock ne "NULL" && [$clock getNet] ne "NULL" && ![string match spare_g*_low [[$clock getNet] getName]]}]
  if {[llength $loads] == 0 && !$clocked} {
    continue
  }
  incr used
  lassign [pin_point $output] x y
  set farthest 0
  foreach load $loads {
    lassign [pin_point $load] lx ly
    set farthest [expr {max($farthest, abs($lx - $x) + abs($ly - $y))}]
  }
  regexp {^spare_g([0-9]+)_} $name -> group
  set out_pin "$name/[[$output getMTerm] getName]"
  set line [format "SPARE %-22s %-22s g%s %7.2f %7.2f loads %2d farthest %6.1f um" $name \
    [[$inst getMaster] getName] $group [um $x] [um $y] [llength $loads] [um $farthest]]
  if {$clocked} {
    append line " clock [[$clock getNet] getName]"
    append line " setup_D [slack_of $name/D slack_max] hold_D [slack_of $name/D slack_min]"
  }
  append line " setup [slack_of $out_pin slack_max] hold [slack_of $out_pin slack_min]"
  puts $line
}
puts "SPARES in use: $used"
