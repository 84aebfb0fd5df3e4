# ------------------------------------------------------------------------------
# report_timing.tcl    Slow-corner timing, utilization and congestion
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM

# ==============================================================================
# Design
# ==============================================================================

foreach vt {LVT SLVT RVT} {
  foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                  SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $nldm/asap7sc7p5t_[format $family $vt]
  }
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_256x256.lib

read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(LAYER_RC)
estimate_parasitics -placement

# ==============================================================================
# Setup slack per clock
# ==============================================================================

foreach clock {core_clk fab_clk} {
  set worst 0.0
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 200000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
    incr count
  }
  if {$count == 0} {
    set best [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set worst [expr {[llength $best] ? [get_property [lindex $best 0] slack] : "none"}]
  }
  puts [format "wns %-9s %10s ps  tns %12.1f ps  failing endpoints %d" $clock $worst $total $count]
}
puts "wns all       [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# ==============================================================================
# Worst paths
# ==============================================================================

puts "\nTen worst setup paths (slack, start, end, logic depth)"
set worst_paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set worst_paths [lrange [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $worst_paths] 0 9]
foreach path $worst_paths {
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
    }
  }
  puts [format "%9.1f  %-48s %-48s %3d" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $cells]
}

foreach clock {core_clk fab_clk} {
  puts ""
  report_checks -path_delay max -path_group $clock -group_path_count 2 -fields {fanout capacitance slew} -digits 1
}

# ==============================================================================
# Utilization over the L
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set l_area [expr {5.0 / 6.0 * $width * $height}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "utilization %.1f %% of the L (%.0f um2): cells and taps %.0f um2, macros %.0f um2" \
  [expr {100.0 * ($cell_area + $macro_area) / $l_area}] $l_area $cell_area $macro_area]

# ==============================================================================
# Congestion
# ==============================================================================

set_routing_layers -signal M2-M7
set routable [check_routability -report_file $::env(CONGESTION_REPORT)]
puts "congestion: routable $routable, report $::env(CONGESTION_REPORT)"
