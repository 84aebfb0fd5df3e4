# ------------------------------------------------------------------------------
# pins.tcl    Port placement on the west and south edges, below the notch
# ------------------------------------------------------------------------------

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins on the west edge lie on M4 tracks, those on the south edge on M5
# tracks; both repeat every 0.048 um from 0.012.
proc on_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

# Places the groups in order along one edge, from a start position, with a
# pitch between pins and a gap between groups.
proc place_edge {edge start pitch gap groups} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_left   [expr {[[$block getDieArea] xMin] / double($dbu)}]
  set die_bottom [expr {[[$block getDieArea] yMin] / double($dbu)}]
  set position $start
  foreach group $groups {
    foreach pin $group {
      set at [on_track $position]
      if {$edge eq "west"} {
        place_pin -pin_name $pin -layer M4 -location [list $die_left $at] -pin_size {0.240 0.024} -force_to_die_boundary
      } else {
        place_pin -pin_name $pin -layer M5 -location [list $at $die_bottom] -pin_size {0.024 0.240} -force_to_die_boundary
      }
      set last $at
      set position [expr {$position + $pitch}]
    }
    set position [expr {$position + $gap}]
  }
  return $last
}

# ==============================================================================
# West edge
# ==============================================================================

# South to north: clock and reset, then the score link and the weight link,
# on the lower half of the edge, below the weight RAM of a north-east notch's
# outline and below the notch of a north-west one.
set clock_core   {clk rst_n}
set score_link   [concat cost_valid cost_first [bus cost_frame 2] cost_near [bus cost_data 64] cost_ready]
set weight_link  [concat weight_valid weight_first [bus weight_frame 2] [bus weight_data 32] weight_ready]

set west_end [place_edge west 12.0 0.576 2.304 [list $clock_core $score_link $weight_link]]

# The west pins end below half the height less the ten-row band, so that the
# same places serve both outlines: a north-west notch takes the west edge's
# upper half and the band below it.
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set die_height  [expr {[[[ord::get_db_block] getDieArea] dy] / double($dbu)}]
set west_limit  [expr {$die_height / 2 - 10 * 0.270}]
if {$west_end > $west_limit} {
  utl::error FLW 105 "the west pins end at $west_end um, above the notch's band ($west_limit um)"
}
puts [format "West pins end at %.3f um, %.3f um below the band of a north-west notch" $west_end \
  [expr {$west_limit - $west_end}]]

# ==============================================================================
# South edge
# ==============================================================================

# West to east: the fabric clock and AHB-Lite beside the register bank, the
# test ports, then the output link in the middle of the edge.
set clock_fabric {hclk hresetn}
set ahb_address  [concat hsel [bus htrans 2] hwrite [bus hsize 3] [bus haddr 12] hready]
set ahb_data     [bus hwdata 32]
set ahb_response [concat hreadyout hresp [bus hrdata 32] irq]
set test_ports   [concat scan_en test_mode [bus scan_in 16] [bus scan_out 16]]
set output_link  [concat disp_ready disp_valid disp_first [bus disp_frame 2] disp_near [bus disp_data 64]]

place_edge south 12.0 0.480 2.304 [list $clock_fabric $ahb_address $ahb_data $ahb_response $test_ports]
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set output_start [expr {$die_width / 2 - [llength $output_link] * 0.480 / 2}]
place_edge south $output_start 0.480 2.304 [list $output_link]
