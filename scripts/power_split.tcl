# ------------------------------------------------------------------------------
# power_split.tcl    Power of every instance of one run, with its unit and the
#                    clock gate above it, for the split of a power figure
# ------------------------------------------------------------------------------
#
# An analysis aid, not a check: it reads the same inputs as the power check
# (signoff/checks/power_report.tcl) and writes one CSV line an instance:
#   instance,master,class,unit,gate,gate_level,internal,switching,leakage,total
# class is icg, flop, clock_buffer, macro or logic. For a clock buffer, gate is
# the nearest clock gate above it (none for the ungated trunk, sram_tap for an
# ungated buffer that leads to an SRAM's clock pin), and gate_level
# is that gate's depth below the clock port (1 for a unit's root gate). Powers
# are in watts. scripts/power_split.py sums the lines.

set usage {usage: ACTIVITY=F.vcd SCOPE=tb/dut DEF=F LEFS="..." LIBS="..." SPEF=F SDC=F OUT=F.csv openroad -exit power_split.tcl}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts $::usage
    error "$name is not set"
  }
  return $::env($name)
}

foreach lef [setting LEFS] { read_lef $lef }
foreach pattern [setting LIBS] {
  foreach lib [lsort [glob $pattern]] { read_liberty $lib }
}
read_def [setting DEF]
read_spef [setting SPEF]
set ::clock_tree_built 1
read_sdc [setting SDC]
set_propagated_clock [all_clocks]
read_vcd -scope [setting SCOPE] [setting ACTIVITY]

set block [ord::get_db_block]

# The output net of an instance, and the instance that drives a net
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc clock_input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[$net getSigType] ne "CLOCK" && ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          return [$driver getInst]
        }
      }
      return NULL
    }
  }
  return NULL
}

proc is_icg {inst} { string match ICG* [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# Nearest clock gate above an instance on its clock input, walking up through
# buffers and inverters
proc gate_above {inst} {
  set driver [clock_input_driver $inst]
  while {$driver ne "NULL"} {
    if {[is_icg $driver]} {
      return $driver
    }
    if {![is_buffer $driver]} {
      return NULL
    }
    set driver [clock_input_driver $driver]
  }
  return NULL
}

array set level_of {}
proc gate_level {gate} {
  set name [$gate getName]
  if {[info exists ::level_of($name)]} {
    return $::level_of($name)
  }
  set above [gate_above $gate]
  set level [expr {$above eq "NULL" ? 1 : [gate_level $above] + 1}]
  set ::level_of($name) $level
  return $level
}

proc unit_of_name {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

# Buffers that lead to an SRAM's clock pin
array set sram_tap {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    while {$driver ne "NULL" && [is_buffer $driver]} {
      set sram_tap([$driver getName]) 1
      set driver [clock_input_driver $driver]
    }
  }
}

# Unnamed logic takes the unit of the nearest named cell in its fan-out
array set downstream {}
proc unit_downstream {inst} {
  set name [$inst getName]
  if {[info exists ::downstream($name)]} {
    return $::downstream($name)
  }
  set ::downstream($name) ""
  set frontier [list $inst]
  set seen [dict create $name 1]
  for {set depth 0} {$depth < 12 && [llength $frontier] && [dict size $seen] < 200} {incr depth} {
    set next {}
    foreach cell $frontier {
      set net [output_net $cell]
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set sink [$iterm getInst]
        set unit [unit_of_name [$sink getName]]
        if {$unit ne ""} {
          set ::downstream($name) $unit
          return $unit
        }
        if {![dict exists $seen [$sink getName]]} {
          dict set seen [$sink getName] 1
          lappend next $sink
        }
      }
    }
    set frontier $next
  }
  return ""
}

set scene [sta::cmd_scene]
set out [open [setting OUT] w]
puts $out "instance,master,class,unit,gate,gate_level,internal,switching,leakage,total"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set class macro
  } elseif {[is_icg $inst]} {
    set class icg
  } elseif {[$master isSequential]} {
    set class flop
  } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL" && [[output_net $inst] getSigType] eq "CLOCK"} {
    set class clock_buffer
  } else {
    set class logic
  }
  set gate none
  set level 0
  if {$class in {clock_buffer icg flop}} {
    set above [gate_above $inst]
    if {$above eq "NULL" && [info exists sram_tap([$inst getName])]} {
      set gate sram_tap
    } elseif {$above ne "NULL"} {
      set gate [string map {\\ "" , ";"} [$above getName]]
      set level [gate_level $above]
    }
  }
  set unit [unit_of_name [$inst getName]]
  if {$unit eq "" && $gate ne "none"} {
    set unit [unit_of_name $gate]
  }
  if {$unit eq ""} {
    set unit [unit_downstream $inst]
  }
  if {$unit eq ""} { set unit top }
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} { continue }
  set power [sta::instance_power $sta_inst $scene]
  if {[llength $power] != 4} {
    error "instance power of [$inst getName] reads \"$power\""
  }
  puts $out [format "%s,%s,%s,%s,%s,%d,%.6e,%.6e,%.6e,%.6e" [string map {\\ "" , ";"} [$inst getName]] \
    [$master getName] $class $unit $gate $level {*}$power]
}
close $out
puts "wrote [setting OUT]"
