# ------------------------------------------------------------------------------
# core_skew.tcl    Core clock skew over the registers, per corner
# ------------------------------------------------------------------------------

set usage {usage: DEF=F LEFS="TECH CELLS.." SDC=F CORNERS="ss tt ff" LIBS_<corner>="GLOB.." SPEF_<corner>=F [CLOCK=core_clk] [MAX_SKEW_PS=80] openroad -exit -no_init core_skew.tcl}

if {[info exists argv] && ([lsearch -exact $argv --help] >= 0 || [lsearch -exact $argv -h] >= 0)} {
  puts $usage
  exit 0
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {reason} {
  puts "CHECK FAIL core_skew: $reason"
  exit 1
}

proc files_of {patterns} {
  set paths {}
  foreach pattern $patterns {
    set matches [lsort [glob -nocomplain -- $pattern]]
    if {![llength $matches]} {
      fail "missing input $pattern"
    }
    lappend paths {*}$matches
  }
  return $paths
}

set clock_name [setting CLOCK core_clk]
set limit_ps   [setting MAX_SKEW_PS 80]
foreach name {DEF LEFS SDC CORNERS} {
  if {[setting $name] eq ""} {
    puts $usage
    fail "$name is not set"
  }
}

# ==============================================================================
# One corner
# ==============================================================================

# Each corner is timed in a session of its own, so that arrivals are never
# the worst over several loaded corners.
if {[setting CORNER] ne ""} {
  set corner [setting CORNER]
  set libs [setting LIBS_$corner]
  set spef [setting SPEF_$corner]
  if {$libs eq ""} { fail "LIBS_$corner is not set" }
  if {$spef eq ""} { fail "SPEF_$corner is not set" }

  # Any error of the tools below ends the check as failed
  if {[catch {
    foreach lef [files_of [setting LEFS]] {
      read_lef $lef
    }
    foreach lib [files_of $libs] {
      read_liberty $lib
    }
    read_def [lindex [files_of [setting DEF]] 0]
    read_spef [lindex [files_of $spef] 0]
    # The tree is built, so the constraints take their port budgets from it
    set ::clock_tree_built 1
    read_sdc [lindex [files_of [setting SDC]] 0]
    set_propagated_clock [all_clocks]

    if {[llength [get_clocks -quiet $clock_name]] == 0} {
      fail "no clock $clock_name in [setting SDC]"
    }
    sta::find_timing 1

    set block [ord::get_db_block]
    set count 0
    set missing {}
    set macros 0
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set inst_name [get_full_name [$pin instance]]
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        incr macros
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$path eq "NULL" || $path eq ""} {
        lappend missing [get_full_name $pin]
        continue
      }
      puts [format "ARRIVAL %s %.3f" [get_full_name $pin] [expr {[$path arrival] * 1e12}]]
      incr count
    }
    puts "REGISTERS $count MACROS $macros MISSING [llength $missing] [lrange $missing 0 3]"
  } message]} {
    fail "crash: $message"
  }
  exit 0
}

# ==============================================================================
# All corners
# ==============================================================================

set openroad [setting OPENROAD openroad]
set script   [file normalize [info script]]
set worst    ""
set problems {}

foreach corner [setting CORNERS] {
  set ::env(CORNER) $corner
  if {[catch {exec $openroad -exit -no_init -no_splash $script 2>@1} output]} {
    if {![regexp -line {^CHECK FAIL core_skew: (.*)$} $output -> reason]} {
      set reason [join [lrange [split $output "\n"] end-3 end] " / "]
    }
    lappend problems "corner $corner: $reason"
    continue
  }
  set arrivals {}
  set summary ""
  foreach line [split $output "\n"] {
    if {[regexp {^ARRIVAL (\S+) (\S+)$} $line -> pin arrival]} {
      lappend arrivals [list $pin $arrival]
    } elseif {[regexp {^REGISTERS } $line]} {
      set summary $line
    }
  }
  if {$summary eq "" || [llength $arrivals] == 0} {
    lappend problems "corner $corner gave no register arrival"
    continue
  }
  regexp {^REGISTERS (\d+) MACROS (\d+) MISSING (\d+) ?(.*)$} $summary -> count macros missing examples
  if {$missing > 0} {
    lappend problems "corner $corner: $missing register clock pins have no arrival ($examples)"
  }

  set sorted [lsort -real -index 1 $arrivals]
  lassign [lindex $sorted 0] early_pin early
  lassign [lindex $sorted end] late_pin late
  set skew [expr {$late - $early}]
  set worst [expr {$worst eq "" ? $skew : max($worst, $skew)}]
  puts [format "corner %-6s registers %6d  macros aside %2d  arrival %8.1f to %8.1f ps  skew %6.1f ps" \
    $corner $count $macros $early $late $skew]
  puts "  earliest  [join [lmap entry [lrange $sorted 0 2] {format {%s %.1f} {*}$entry}] {, }]"
  puts "  latest    [join [lmap entry [lreverse [lrange $sorted end-2 end]] {format {%s %.1f} {*}$entry}] {, }]"
  puts [format "FIGURE core_skew_%s_ps %.1f" $corner $skew]
  if {$skew > $limit_ps} {
    lappend problems [format "skew of %s at %s is %.1f ps, at most %s allowed" $clock_name $corner $skew $limit_ps]
  }
}

if {$worst ne ""} {
  puts [format "FIGURE core_skew_ps %.1f" $worst]
}
if {[llength $problems]} {
  fail [join $problems "; "]
}
puts "CHECK PASS core_skew"
