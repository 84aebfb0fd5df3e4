# ------------------------------------------------------------------------------
# grade_paths.tcl    Core clock setup endpoints of a speed grade
# ------------------------------------------------------------------------------

# DEF, SPEF, SDC, LEFS, LIBS and CORNER come from the environment. The SDC
# takes the core period from CORE_PERIOD_PS.

source [file join [file dirname [info script]] read_routed.tcl]

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

set period [get_property [get_clocks core_clk] period]
set unit   [sta::unit_scale time]

# ==============================================================================
# Classes
# ==============================================================================

# Each endpoint is judged by its worst path. The tests run in this order and
# the first that matches names the class, so the endpoint decides wherever it
# can and the startpoint only after it:
#
#   reset       recovery or removal check
#   gates       endpoint is the ENA or SE pin of an ICG cell
#   ports       endpoint is an output port
#   ram         endpoint is a pin of a fakeram macro (u_state.u_ram_*, u_wrow.u_ram)
#   reset       startpoint is rst_n or hresetn, or a flop of u_rst_core or u_rst_fab
#   ports       startpoint is any other input port
#   ram         startpoint is a fakeram macro (its read data)
#   weights     startpoint is u_wrow.wgt_data or an engine's u_core.b_weight,
#               the registers that broadcast the pixel weights to every lane
#   recurrence  both ends in u_dir_left, one of them in its pixel store or
#               maximum (g_strip, g_max, gm_*): the nine-cycle loop from the
#               stored previous costs and maximum back into its own lanes,
#               with the lane results and the maximum update on their way in
#   lanes       endpoint in u_dir_*.u_core.g_lane[*].u_lane (op_*, l1_*,
#               l2_total, result) or the max term after the CSA tree
#               (u_core.max_sum, max_carry), or startpoint a lane's op_*,
#               l1_* or l2_* register
#   other       the rest
#
# The combinational cells carry flat names, so the CSA trees are known only
# by the lane registers at their ends.
set class_order {lanes recurrence ram weights ports reset gates other}

proc pin_instance {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [string map {\\ {}} [get_full_name [$pin instance]]]
}

proc pin_cell {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_name [[$pin instance] cell]]
}

proc classify {role start end} {
  set start_name [pin_instance $start]
  set end_name   [pin_instance $end]
  set start_cell [pin_cell $start]
  set end_cell   [pin_cell $end]
  set left_store {^u_dir_left\.(g_strip|g_max|gm_)}

  if {$role in {recovery removal}} {
    return reset
  }
  if {[string match ICG* $end_cell] && [$end port_name] in {ENA SE}} {
    return gates
  }
  if {[$end is_top_level_port]} {
    return ports
  }
  if {[string match fakeram* $end_cell]} {
    return ram
  }

  if {[$start is_top_level_port]} {
    if {[get_full_name $start] in {rst_n hresetn}} {
      return reset
    }
    return ports
  }
  if {[regexp {^u_rst_(core|fab)\.} $start_name]} {
    return reset
  }
  if {[string match fakeram* $start_cell]} {
    return ram
  }
  if {[regexp {^u_wrow\.wgt_data\[|^u_dir_\w+\.u_core\.b_weight\[} $start_name]} {
    return weights
  }

  if {[regexp {^u_dir_left\.} $start_name] && [regexp {^u_dir_left\.} $end_name]
      && ([regexp $left_store $start_name] || [regexp $left_store $end_name])} {
    return recurrence
  }
  if {[regexp {^u_dir_\w+\.u_core\.(g_lane\[\d+\]\.u_lane\.|max_sum\[|max_carry\[)} $end_name]} {
    return lanes
  }
  if {[regexp {^u_dir_\w+\.u_core\.g_lane\[\d+\]\.u_lane\.(op_|l1_|l2_)} $start_name]} {
    return lanes
  }
  return other
}

# ==============================================================================
# Endpoints
# ==============================================================================

# Path ends belong to the search and die with the next report, so every
# figure is taken from them before report_checks runs.
set ends [find_timing_paths -path_delay max -group_path_count 100000000]

# Endpoints captured by core_clk, and those that a core_clk path ends at
# with no capture clock (a set_max_delay to an internal pin)
set records {}
foreach end $ends {
  set capture [$end target_clk]
  set launch  [get_property $end startpoint_clock]
  if {$capture ne "NULL"} {
    if {[get_name $capture] ne "core_clk"} continue
  } elseif {$launch eq "NULL" || [get_name $launch] ne "core_clk"} {
    continue
  }
  set start [get_property $end startpoint]
  set pin   [get_property $end endpoint]
  lappend records [list [get_property $end slack] [classify [$end check_role] $start $pin] $start $pin $end]
}
if {[llength $records] == 0} {
  error "no core_clk endpoint found"
}
set records [lsort -real -index 0 $records]

# ==============================================================================
# Path walk
# ==============================================================================

# Start, data cells and wires of a path, as a dict. A cell's delay runs
# from its input pin to its output pin, and the wires between cells are
# summed apart. The path's pins run backwards from the endpoint and go on
# through the launch clock tree, so the launching flop's clock pin follows
# its output there.
proc walk_path {end} {
  set points [get_property $end points]
  set first  [get_property [lindex $points 0] pin]
  set walk [dict create start_port [$first is_top_level_port] start_arrival [get_property [lindex $points 0] arrival] \
    clock_pin "" launch_cell "" wires 0.0 cells {} instances {}]
  if {![$first is_top_level_port]} {
    set clock_pin [lindex [[$end path] pins] [llength $points]]
    if {$clock_pin eq "" || [$clock_pin instance] ne [$first instance]} {
      error "no launch clock pin on the path from [get_full_name $first]"
    }
    dict set walk clock_pin $clock_pin
    dict set walk launch_cell [pin_cell $first]
    dict lappend walk instances [$first instance]
  }

  set index 1
  set previous_pin     [get_property [lindex $points $index-1] pin]
  set previous_arrival [get_property [lindex $points $index-1] arrival]
  for {} {$index < [llength $points]} {incr index} {
    set pin     [get_property [lindex $points $index] pin]
    set arrival [get_property [lindex $points $index] arrival]
    set delay   [expr {$arrival - $previous_arrival}]
    if {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
        && [$pin instance] eq [$previous_pin instance]} {
      set type [string map {_ASAP7_75t {}} [pin_cell $pin]]
      set figures {0 0.0}
      if {[dict exists $walk cells $type]} {
        set figures [dict get $walk cells $type]
      }
      lassign $figures count total
      # A full adder's sum can follow its own carry out, so a cell is counted once
      if {[$pin instance] ne [lindex [dict get $walk instances] end]} {
        incr count
        dict lappend walk instances [$pin instance]
      }
      dict set walk cells $type [list $count [expr {$total + $delay}]]
    } else {
      dict set walk wires [expr {[dict get $walk wires] + $delay}]
    }
    set previous_pin     $pin
    set previous_arrival $arrival
  }
  return $walk
}

# Worst endpoint of each class, and the cells of every failing path
set failing_instances [dict create]
foreach record $records {
  lassign $record slack class start pin end
  if {![info exists worst($class)]} {
    set worst($class) $record
    set summary($class) [walk_path $end]
    set capture_delay($class) [expr {[$end target_clk_delay] / $unit}]
    set setup_time($class)    [expr {[$end margin] / $unit}]
    set required($class)      [expr {[$end data_required_time] / $unit}]
    set arrival($class)       [expr {[$end data_arrival_time] / $unit}]
  }
  if {$slack < 0} {
    foreach instance [dict get [walk_path $end] instances] {
      dict set failing_instances $instance 1
    }
  }
}

# ==============================================================================
# Histogram
# ==============================================================================

set total_slack 0.0
set failing     0
foreach record $records {
  set slack [lindex $record 0]
  if {$slack < 0} {
    set total_slack [expr {$total_slack + $slack}]
    incr failing
  }
}
set wns [lindex $records 0 0]

puts ""
puts "GRADE $::env(CORNER) core_clk period [format %.0f $period] ps endpoints [llength $records] failing $failing\
  WNS [format %.1f $wns] ps TNS [format %.1f $total_slack] ps"
puts ""
puts "Setup slack of the core_clk endpoints, 25 ps bins"
puts [format "  %-22s %7s" "slack (ps)" endpoints]

set bin_width 25
set low [expr {min(100, int(floor($wns / $bin_width)) * $bin_width)}]
for {set edge $low} {$edge < 100} {incr edge $bin_width} {
  set bin_count($edge) 0
}
set above 0
foreach record $records {
  set slack [lindex $record 0]
  if {$slack >= 100} {
    incr above
    continue
  }
  incr bin_count([expr {int(floor($slack / $bin_width)) * $bin_width}])
}
set tallest 1
for {set edge $low} {$edge < 100} {incr edge $bin_width} {
  set tallest [expr {max($tallest, $bin_count($edge))}]
}
for {set edge $low} {$edge < 100} {incr edge $bin_width} {
  set bar [string repeat # [expr {int(ceil(50.0 * $bin_count($edge) / $tallest))}]]
  puts [format "  \[%6d, %6d)       %7d %s" $edge [expr {$edge + $bin_width}] $bin_count($edge) $bar]
}
puts [format "  >= %6d              %7d" 100 $above]

# ==============================================================================
# Classes
# ==============================================================================

foreach class $class_order {
  set class_count($class) 0
  set class_failing($class) 0
  set class_tns($class) 0.0
}
foreach record $records {
  lassign $record slack class
  incr class_count($class)
  if {$slack < 0} {
    incr class_failing($class)
    set class_tns($class) [expr {$class_tns($class) + $slack}]
  }
}

puts ""
puts "Endpoints by class (WNS is the worst slack of the class, TNS sums the failing ones)"
puts [format "  %-12s %9s %8s %10s %12s" class endpoints failing "WNS (ps)" "TNS (ps)"]
foreach class $class_order {
  if {$class_count($class) == 0} {
    puts [format "  %-12s %9d %8d %10s %12s" $class 0 0 - -]
    continue
  }
  puts [format "  %-12s %9d %8d %10.1f %12.1f" $class $class_count($class) $class_failing($class) \
    [lindex $worst($class) 0] $class_tns($class)]
}

# Failing endpoints by register, with the indices and the synthesis suffix
# folded
foreach record $records {
  lassign $record slack class start pin
  if {$slack >= 0} break
  set group [regsub {\$\w+/} [regsub -all {\[\d+\]} [string map {\\ {}} [get_full_name $pin]] {[*]}] /]
  if {![info exists group_count($group)]} {
    set group_count($group) 0
    set group_worst($group) $slack
    set group_class($group) $class
  }
  incr group_count($group)
}
if {[array size group_count] > 0} {
  set groups [lsort -real -index 1 [lmap group [array names group_count] { list $group $group_worst($group) }]]
  puts ""
  puts "Failing endpoints by register (worst 20 groups)"
  puts [format "  %-64s %-11s %6s %9s" register class count "WNS (ps)"]
  foreach entry [lrange $groups 0 19] {
    lassign $entry group slack
    puts [format "  %-64s %-11s %6d %9.1f" $group $group_class($group) $group_count($group) $slack]
  }
  if {[llength $groups] > 20} {
    puts "  ([expr {[llength $groups] - 20}] more groups)"
  }
}

# ==============================================================================
# Worst path of each class
# ==============================================================================

foreach class $class_order {
  if {![info exists worst($class)]} continue
  lassign $worst($class) slack name start pin
  set walk $summary($class)

  puts ""
  puts "WORST $class [format %.1f $slack] ps"
  puts "  from     [get_full_name $start]"
  puts "  to       [get_full_name $pin]"
  if {[dict get $walk start_port]} {
    puts [format "  launch   input port, arrival %.1f ps with its external delay" [dict get $walk start_arrival]]
  } else {
    set clock_pin [dict get $walk clock_pin]
    set launch    [get_property $clock_pin arrival_max_rise]
    puts [format "  launch   clock %.1f ps at %s, clock to output %.1f ps (%s)" $launch [$clock_pin port_name] \
      [expr {[dict get $walk start_arrival] - $launch}] [string map {_ASAP7_75t {}} [dict get $walk launch_cell]]]
  }
  set cell_count 0
  set cell_delay 0.0
  set types {}
  dict for {type figures} [dict get $walk cells] {
    lassign $figures count total
    incr cell_count $count
    set cell_delay [expr {$cell_delay + $total}]
    lappend types [list $type $count $total]
  }
  puts [format "  data     %d cells %.1f ps, wires %.1f ps" $cell_count $cell_delay [dict get $walk wires]]
  set line ""
  foreach type [lsort -real -decreasing -index 2 $types] {
    append line [format " %s %d/%.1f" {*}$type]
    if {[string length $line] > 80} {
      puts "          $line"
      set line ""
    }
  }
  if {$line ne ""} {
    puts "          $line"
  }
  puts [format "  capture  clock %.1f ps, setup %.1f ps, required %.1f ps, arrival %.1f ps" \
    $capture_delay($class) $setup_time($class) $required($class) $arrival($class)]
}

foreach class $class_order {
  if {![info exists worst($class)]} continue
  lassign $worst($class) slack name start pin
  puts ""
  puts "PATH $class"
  report_checks -path_delay max -from $start -to $pin -fields {slew cap fanout} -digits 1
}

# ==============================================================================
# Clock insertion delay
# ==============================================================================

# Late and early rising arrival at the clock pins of the registers, and at
# the macros apart
proc insertion {label pins} {
  if {[llength $pins] == 0} {
    error "no $label clock pin on core_clk"
  }
  foreach side {max min} {
    set arrivals [lmap pin $pins { get_property $pin arrival_${side}_rise }]
    set mean [expr {[tcl::mathfunc::sum {*}$arrivals] / [llength $arrivals]}]
    puts [format "INSERTION %-9s %-5s %5d pins min %6.1f mean %6.1f max %6.1f ps" $label \
      [dict get {max late min early} $side] [llength $pins] [tcl::mathfunc::min {*}$arrivals] $mean \
      [tcl::mathfunc::max {*}$arrivals]]
  }
}

proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args {
    set total [expr {$total + $value}]
  }
  return $total
}

# all_registers also returns the macros' clock pins
set register_clocks {}
set macro_clocks    {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  if {[string match fakeram* [pin_cell $pin]]} {
    lappend macro_clocks $pin
  } else {
    lappend register_clocks $pin
  }
}
puts ""
insertion registers $register_clocks
insertion macros $macro_clocks

# ==============================================================================
# Threshold voltage mix
# ==============================================================================

# Launching flops and data cells of every failing path, each counted once,
# against every logic cell of the block
proc vt_counts {instances} {
  set counts [dict create SL 0 L 0 R 0]
  foreach instance $instances {
    if {[regexp {_(SL|L|R)$} [get_name [$instance cell]] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

set counts [vt_counts [dict keys $failing_instances]]
puts [format "VT %-14s %6d cells SLVT %6d LVT %6d RVT %6d" "failing paths" [dict size $failing_instances] \
  [dict get $counts SL] [dict get $counts L] [dict get $counts R]]

set logic [lmap instance [get_cells *] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [get_name [$instance cell]]]} continue
  set instance
}]
set counts [vt_counts $logic]
puts [format "VT %-14s %6d cells SLVT %6d LVT %6d RVT %6d" "whole block" [llength $logic] \
  [dict get $counts SL] [dict get $counts L] [dict get $counts R]]
