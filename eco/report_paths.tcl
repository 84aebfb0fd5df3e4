# ------------------------------------------------------------------------------
# report_paths.tcl    Slack of the ECO's endpoints at one corner
# ------------------------------------------------------------------------------

# DEF, SPEF, SDC, LEFS, LIBS, PATCH and CORNER come from the environment.
# Each corner is timed in a session of its own.

source [file join [file dirname [info script]] .. scripts read_routed.tcl]

# ==============================================================================
# Endpoints
# ==============================================================================

set ends {}
set handle [open $::env(PATCH)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] in {end reconnect}} {
    lappend ends "[lindex $line 1]/[lindex $line 2]"
  }
}
close $handle
if {[llength $ends] == 0} {
  error "no endpoint in $::env(PATCH)"
}

puts "PATHS $::env(CORNER) setup WNS [format %.1f [worst_slack -max]] ps hold WNS [format %.1f [worst_slack -min]] ps"
foreach name $ends {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  puts "PATHS $::env(CORNER) $name setup [format %.1f [get_property $pin slack_max]] ps hold [format %.1f [get_property $pin slack_min]] ps"
}
foreach name $ends {
  report_checks -to [get_pins [string map {[ \\[ ] \\]} $name]] -path_delay max -fields {slew cap} -digits 1
}
