# ------------------------------------------------------------------------------
# handoff_sdc.tcl    Signed-off constraints of one mode, evaluated at one corner
# ------------------------------------------------------------------------------
#
# LEFS="TECH CELLS.." LIBS="F.lib .." DEF=F SPEF=F SDC=F WRITTEN=F ARRIVALS=F
#   openroad -exit -no_init handoff_sdc.tcl
#
# Reads the routed database with the corner's libraries and the extracted
# parasitics, reads the signed-off SDC with the tree built (as the power and
# skew checks do), and writes what it evaluated to:
#   WRITTEN   the constraints as write_sdc gives them, port delays still on
#             the reference pins that the signed-off SDC chose
#   ARRIVALS  the clock arrival of each such reference pin, early and late,
#             and the session's worst slacks per path group
# scripts/handoff_sdc.py turns both into the hand-off SDC. One corner a
# session, so that each reference pin is chosen and timed at that corner
# alone, as in the sign-off.

foreach name {LEFS LIBS DEF SPEF SDC WRITTEN ARRIVALS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR $name is not set"
    exit 1
  }
}
if {[info exists ::env(LAYOUT_SHIFT_PATHS)]} {
  puts "ERROR LAYOUT_SHIFT_PATHS is set: the layout's variant of the constraints is not the signed-off one"
  exit 1
}

# The tree is built, so the constraints take their port budgets from it
source [file join [file dirname [info script]] .. scripts read_routed.tcl]

write_sdc -no_timestamp -digits 6 $::env(WRITTEN)

# ==============================================================================
# Reference pins
# ==============================================================================

set handle [open $::env(WRITTEN)]
set written [read $handle]
close $handle

set out [open $::env(ARRIVALS) w]
puts $out "# clock arrivals at the reference pins and worst slacks, [file tail $::env(SDC)]"
set pins [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $written]]
foreach entry $pins {
  regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $entry -> name
  set pin [get_pins $name]
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  # One line a clock edge: (core_clk ^) r EARLY:LATE f ---:---
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      puts $out [format "arrival %s %s rise %.6f %.6f" $name $clock $early $late]
      incr found
    }
  }
  if {$found != 1} {
    puts "ERROR no single rising clock arrival at $name: $text"
    exit 1
  }
}

# ==============================================================================
# Worst slacks of the database with the signed-off constraints
# ==============================================================================

foreach {check side} {setup max hold min} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} {
      set group path_delay
    } else {
      set group [get_name [$path_end target_clk]]
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
  foreach group [lsort [dict keys $worst]] {
    puts $out [format "slack %s %s %.3f" $check $group [dict get $worst $group]]
  }
}
close $out
puts "Reference pins: [llength $pins]"
