# ------------------------------------------------------------------------------
# pins.tcl    Port placement on the west and south edges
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
      set position [expr {$position + $pitch}]
    }
    set position [expr {$position + $gap}]
  }
}

# ==============================================================================
# West edge
# ==============================================================================

# South to north: clock and reset, then the score link and the weight link,
# below the weight RAM at the north end of the edge.
set clock_core   {clk rst_n}
set score_link   [concat cost_valid cost_first [bus cost_frame 2] cost_near [bus cost_data 64] cost_ready]
set weight_link  [concat weight_valid weight_first [bus weight_frame 2] [bus weight_data 32] weight_ready]

place_edge west 12.0 0.576 2.304 [list $clock_core $score_link $weight_link]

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
