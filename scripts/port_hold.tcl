# ------------------------------------------------------------------------------
# port_hold.tcl    Worst hold slack at the block's ports
# ------------------------------------------------------------------------------

# DEF, SPEF, SDC, LEFS, LIBS and VARIANT come from the environment. The SDC
# reads the layout's port margin from the environment, so the caller sets it
# for the layout's variant and leaves it out for the sign-off's.

source [file join [file dirname [info script]] read_routed.tcl]

proc worst_hold {ports direction} {
  set worst ""
  set worst_port ""
  set count 0
  foreach port $ports {
    if {$direction eq "out"} {
      set paths [find_timing_paths -to $port -path_delay min -group_path_count 1]
    } else {
      set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
    }
    if {![llength $paths]} {
      continue
    }
    incr count
    set slack [get_property [lindex $paths 0] slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_port [get_full_name $port]
    }
  }
  if {$worst eq ""} {
    error "no timed hold path at the $direction ports"
  }
  return [list $worst $worst_port $count]
}

# Outputs and inputs apart from the clocks
set outputs [all_outputs]
set inputs  {}
foreach port [all_inputs] {
  if {[lsearch -exact {clk hclk} [get_full_name $port]] < 0} {
    lappend inputs $port
  }
}

foreach {direction ports} [list out $outputs in $inputs] {
  lassign [worst_hold $ports $direction] slack port count
  puts [format "PORTHOLD %-8s %-3s %8.1f ps  %-20s %d ports timed" $::env(VARIANT) $direction $slack $port $count]
}
