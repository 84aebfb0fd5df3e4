# ------------------------------------------------------------------------------
# ir_drop.tcl    Static drop of both rails at given macro power
# ------------------------------------------------------------------------------

set usage {usage: ACTIVITY=F.vcd SCOPE=tb/dut DEF=F LEFS="TECH CELLS.." LIBS="GLOB.." SPEF=F SDC=F LAYER_RC=F PLATFORM_DIR=D SOURCES=F.toml MACRO_MW="MASTER=mW .." OUT=DIR [SUPPLY_V=0.7] [MAX_IR_DROP_PCT=2.5] [SOURCE_SIZE_UM=1.6] [MIN_ANNOTATED=95] [PYTHON=python3] openroad -exit -no_init ir_drop.tcl}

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
  puts "CHECK FAIL ir_drop: $reason"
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

foreach name {ACTIVITY SCOPE DEF LEFS LIBS SPEF SDC LAYER_RC PLATFORM_DIR SOURCES MACRO_MW OUT} {
  if {[setting $name] eq ""} {
    puts $usage
    fail "$name is not set"
  }
}
set activity [lindex [files_of [setting ACTIVITY]] 0]
set scope    [setting SCOPE]
set sources  [lindex [files_of [setting SOURCES]] 0]
set out      [setting OUT]
set supply   [setting SUPPLY_V 0.7]
set limit    [setting MAX_IR_DROP_PCT 2.5]
# Each feed point is a square source as wide as an M9 strap
set size     [setting SOURCE_SIZE_UM 1.6]

# ==============================================================================
# Macro figures and feed points
# ==============================================================================

set macro_mw [dict create]
foreach entry [setting MACRO_MW] {
  if {![regexp {^([^=]+)=([0-9.eE+]+)$} $entry -> master milliwatts] || ![string is double -strict $milliwatts]} {
    fail "MACRO_MW entry '$entry' is not MASTER=mW"
  }
  dict set macro_mw $master $milliwatts
}

set script_dir [file dirname [file normalize [info script]]]
if {[catch {exec [setting PYTHON python3] $script_dir/feed_points.py $sources --net VDD --net VSS} points]} {
  fail "no feed points from $sources: $points"
}
set feeds [dict create VDD {} VSS {}]
foreach line [split $points "\n"] {
  if {[llength $line] != 4} {
    fail "feed point line '$line' is not NET LAYER X Y"
  }
  lassign $line net layer x y
  dict lappend feeds $net [list $layer $x $y]
}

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

  # The drop analysis takes its wire resistance from the layer settings of
  # the layout, which alone give M8 and M9 a resistance
  set ::env(PLATFORM_DIR) [setting PLATFORM_DIR]
  source [lindex [files_of [setting LAYER_RC]] 0]

  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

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
    fail "no pin activity was read from $activity"
  }
  set share [expr {100.0 * $annotated / $pins}]
  puts [format "activity       %s (scope %s), %.2f%% of %d pins" $activity $scope $share $pins]
  if {$share < [setting MIN_ANNOTATED 95]} {
    fail [format "activity of %.2f%% of the pins read from %s, at least %s%% needed" \
      $share $activity [setting MIN_ANNOTATED 95]]
  }

  # ============================================================================
  # Macro power
  # ============================================================================

  # The macros' Liberty power is replaced by the given figure, so that the
  # drop follows the clock of the grade and not the views' own tables
  set placed [dict create]
  set unpowered {}
  set macro_total 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![dict exists $macro_mw $master]} {
      lappend unpowered "[$inst getName] ($master)"
      continue
    }
    set milliwatts [dict get $macro_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
    dict incr placed $master
    set macro_total [expr {$macro_total + $milliwatts}]
  }
  if {[llength $unpowered]} {
    fail "macros without a power figure in MACRO_MW: [join $unpowered {, }]"
  }
  dict for {master milliwatts} $macro_mw {
    if {![dict exists $placed $master]} {
      fail "MACRO_MW names $master, which has no instance in the design"
    }
    puts [format "macros         %2d x %-18s %6.3f mW" [dict get $placed $master] $master $milliwatts]
  }
  puts [format "macro power    %.3f mW" $macro_total]

  # ============================================================================
  # Feed points
  # ============================================================================

  # The analysis ties the sources to the top layer of each grid and moves a
  # point that misses it to the nearest node, so every point is first
  # required to lie on a strap of its own net
  file mkdir $out
  dict for {net points} $feeds {
    set rail [$block findNet $net]
    if {$rail eq "NULL"} {
      fail "the design has no net $net"
    }
    set straps {}
    set top ""
    set top_level 0
    foreach swire [$rail getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
          set top_level [$layer getRoutingLevel]
          set top [$layer getName]
        }
        lappend straps [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }

    set missed {}
    set handle [open $out/$net.vsrc w]
    foreach point $points {
      lassign $point layer x y
      if {$layer ne $top} {
        close $handle
        fail "feed point ($x, $y) of $net is on $layer, while the grid of $net ends on $top"
      }
      set dbu_x [expr {round($x * $units)}]
      set dbu_y [expr {round($y * $units)}]
      set on_strap 0
      foreach strap $straps {
        lassign $strap strap_layer x_min y_min x_max y_max
        if {$strap_layer eq $layer && $dbu_x >= $x_min && $dbu_x <= $x_max && $dbu_y >= $y_min && $dbu_y <= $y_max} {
          set on_strap 1
          break
        }
      }
      if {!$on_strap} {
        lappend missed "($x, $y)"
      }
      puts $handle [format "%.3f,%.3f,%s,%s" $x $y $size [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $handle
    if {[llength $missed]} {
      fail "[llength $missed] feed points of $net lie on no $top strap of it: [join [lrange $missed 0 3] {, }]"
    }
    puts [format "feed points    %s %3d on %s" $net [llength $points] $top]
  }

  # ============================================================================
  # Drop of each rail
  # ============================================================================

  set problems {}
  set worst_mv 0.0
  foreach {net voltage} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    file delete -force $out/$net.csv
    utl::redirectStringBegin
    set status [catch {analyze_power_grid -net $net -vsrc $out/$net.vsrc -error_file $out/$net.rpt \
      -voltage_file $out/$net.csv} message]
    set report [utl::redirectStringEnd]
    puts $report
    if {$status} {
      fail "analysis of $net: $message"
    }
    if {![regexp -line {^Total power\s*:\s*(\S+)\s*W} $report -> power]} {
      fail "the analysis of $net reported no power"
    }

    # The report rounds the drop to three digits, so the worst terminal is
    # taken from the voltage of every instance terminal instead
    set handle [open $out/$net.csv]
    gets $handle
    set drop ""
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      lassign [lrange $fields end-2 end] x y node_voltage
      set node_drop [expr {abs($node_voltage - $voltage)}]
      if {$drop eq "" || $node_drop > $drop} {
        set drop $node_drop
        set where "[join [lrange $fields 0 1] /] at ($x, $y)"
      }
    }
    close $handle
    if {$drop eq ""} {
      fail "the analysis of $net wrote no terminal voltage"
    }
    set drop_mv [expr {$drop * 1e3}]
    set drop_pct [expr {100.0 * $drop / $supply}]
    set worst_mv [expr {max($worst_mv, $drop_mv)}]
    puts [format "rail %-4s drop %7.3f mV  %6.3f%% of %s V  power %.1f mW  worst %s" $net $drop_mv $drop_pct \
      $supply [expr {$power * 1e3}] $where]
    puts [format "FIGURE ir_drop_%s_pct %.2f" $net $drop_pct]
    if {$drop_pct > $limit} {
      lappend problems [format "%s drops %.2f%% (%.2f mV), at most %s%% of %s V allowed" \
        $net $drop_pct $drop_mv $limit $supply]
    }
  }
  puts [format "FIGURE ir_drop_mv %.2f" $worst_mv]

} message]} {
  fail "crash: $message"
}

if {[llength $problems]} {
  fail [join $problems "; "]
}
puts "CHECK PASS ir_drop"
