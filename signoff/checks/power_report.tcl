# ------------------------------------------------------------------------------
# power_report.tcl    Power of one run from its activity file
# ------------------------------------------------------------------------------

set usage {usage: RUN=NAME ACTIVITY=F.vcd|F.saif SCOPE=tb/dut DEF=F LEFS="TECH CELLS.." LIBS="GLOB.." SPEF=F SDC=F REPORT=F [MIN_ANNOTATED=95] openroad -exit -no_init power_report.tcl}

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
  puts "CHECK FAIL power_report: $reason"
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

foreach name {RUN ACTIVITY SCOPE DEF LEFS LIBS SPEF SDC REPORT} {
  if {[setting $name] eq ""} {
    puts $usage
    fail "$name is not set"
  }
}
set run      [setting RUN]
set activity [lindex [files_of [setting ACTIVITY]] 0]
set scope    [setting SCOPE]

# Any error of the tools below ends the check as failed
if {[catch {

  # ============================================================================
  # Design
  # ============================================================================

  foreach lef [files_of [setting LEFS]] {
    read_lef $lef
  }
  foreach lib [files_of [setting LIBS]] {
    read_liberty $lib
  }
  read_def [lindex [files_of [setting DEF]] 0]
  read_spef [lindex [files_of [setting SPEF]] 0]
  # The tree is built, so the constraints take their port budgets from it
  set ::clock_tree_built 1
  read_sdc [lindex [files_of [setting SDC]] 0]
  set_propagated_clock [all_clocks]

  # ============================================================================
  # Activity
  # ============================================================================

  switch -glob -- $activity {
    *.vcd - *.vcd.gz { read_vcd -scope $scope $activity }
    *.saif - *.saif.gz { read_saif -scope $scope $activity }
    default { fail "activity file $activity is neither VCD nor SAIF" }
  }

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]

  set annotated 0
  set unannotated 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
      incr unannotated $count
    } elseif {[regexp {^\s*(vcd|saif|user|input|constant|clock|propagated|default)\s+(\d+)} $line -> source count]} {
      if {$source in {vcd saif clock constant}} {
        incr annotated $count
      } else {
        incr unannotated $count
      }
    }
  }
  set pins [expr {$annotated + $unannotated}]
  if {$pins == 0} {
    fail "run $run: no pin activity was read from $activity"
  }
  set share [expr {100.0 * $annotated / $pins}]

  # ============================================================================
  # Report
  # ============================================================================

  sta::redirect_string_begin
  report_power -digits 5
  set power [sta::redirect_string_end]

  file mkdir [file dirname [setting REPORT]]
  set handle [open [setting REPORT] w]
  puts $handle "run $run"
  puts $handle "activity $activity"
  puts $handle "scope $scope"
  puts $handle [format "annotated %.2f %% of %d pins" $share $pins]
  puts $handle $power
  close $handle

  puts "run            $run"
  puts "activity       $activity (scope $scope)"
  puts $annotation
  puts $power
  puts [format "FIGURE activity_annotated_%s_pct %.2f" $run $share]

  set least [setting MIN_ANNOTATED 95]
  if {$share < $least} {
    fail [format "run %s: activity of %.2f%% of the pins read from %s, at least %s%% needed" \
      $run $share $activity $least]
  }
  puts "CHECK PASS power_report"

} message]} {
  fail "crash: $message"
}
