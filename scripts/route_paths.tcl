# ------------------------------------------------------------------------------
# route_paths.tcl    Worst setup path of each data-flow route
# ------------------------------------------------------------------------------

# DEF, SPEF, SDC, LEFS and LIBS come from the environment.

source [file join [file dirname [info script]] read_routed.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Route name, start cells, end cells
set routes {
  {"scores, sequencer to lanes"            {u_seq.*}                     {u_dir_*.u_core.g_lane*}}
  {"weights, writer to weight RAM"          {u_wrow.*}                    {u_wrow.u_ram.u_macro}}
  {"weights, weight RAM to writer"          {u_wrow.u_ram.u_macro}        {u_wrow.*}}
  {"weights, writer to broadcast"           {u_wrow.wgt_data*}            {u_dir_*.u_core.b_weight*}}
  {"weights, broadcast to lanes"            {u_dir_*.u_core.b_weight*}    {u_dir_*.u_core.*}}
  {"state RAMs to controller"               {u_state.u_ram_*.u_macro}     {u_state.*}}
  {"controller to engines"                  {u_state.*}                   {u_dir_*}}
  {"controller to state RAMs"               {u_state.*}                   {u_state.u_ram_*.u_macro}}
}

proc centre {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

puts ""
puts [format "ROUTES %-38s %10s %9s  %s" route "slack (ps)" "span (um)" "worst path"]
foreach route $routes {
  lassign $route name from to
  set starts [get_cells -quiet $from]
  set stops  [get_cells -quiet $to]
  if {![llength $starts] || ![llength $stops]} {
    error "route $name: no cell matches $from or $to"
  }
  set paths [find_timing_paths -from $starts -to $stops -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "route $name: no timed path"
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set first [get_full_name [$start instance]]
  set last  [get_full_name [$end instance]]
  set a [centre $first]
  set b [centre $last]
  set span [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $dbu}]
  puts [format "ROUTE  %-38s %10.1f %9.1f  %s -> %s" $name $slack $span $first $last]
}
