# ------------------------------------------------------------------------------
# handoff_slack.tcl    Worst slacks of one mode at one corner
# ------------------------------------------------------------------------------
#
# LIBS="F.lib .." NETLIST=F SPEF=F SDC=F [CLOCK_TREE_BUILT=1] sta -no_init -exit handoff_slack.tcl
# LIBS="F.lib .." LEFS="F.lef .." DEF=F SPEF=F SDC=F [CLOCK_TREE_BUILT=1] openroad -exit -no_init handoff_slack.tcl
#
# The netlist alone, as the integrator has it, or the routed DEF with its
# LEFs, as the sign-off flow and its checks read it. One corner a session.
# Prints 'SLACK setup|hold GROUP PS' for each path group (a clock, or
# path_delay for the bounds) and 'SESSION DONE' at the end; a session without
# that line has failed.

foreach name {LIBS SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SESSION ERROR $name is not set"
    exit 1
  }
}

if {[catch {
  if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
    foreach lef $::env(LEFS) {
      read_lef $lef
    }
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
    read_def $::env(DEF)
  } elseif {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    read_verilog $::env(NETLIST)
    link_design orpharion_sga
  } else {
    error "neither DEF nor NETLIST is set"
  }
  read_spef $::env(SPEF)

  # The signed-off SDC takes its port budgets from the built tree when this
  # is set, as the power check's script does; the hand-off SDC needs nothing
  if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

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
      puts [format "SLACK %s %s %.3f" $check $group [dict get $worst $group]]
    }
  }
} message]} {
  puts "SESSION ERROR $message"
  exit 1
}
puts "SESSION DONE"
