# ------------------------------------------------------------------------------
# pre_cts.tcl    SRAM clock pins behind two tap buffers
# ------------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked far
# ahead of the registers. Behind a tap buffer for each group (the north row
# and the foot) the RAMs are balanced with the registers instead, and
# post_cts.tcl then hangs each tap on an earlier net of the register tree.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set groups {
  north {u_wrow.u_ram.u_macro u_state.u_ram_ul0.u_macro u_state.u_ram_ul1.u_macro u_state.u_ram_ul2.u_macro
         u_state.u_ram_up0.u_macro u_state.u_ram_up1.u_macro u_state.u_ram_up2.u_macro}
  foot  {u_state.u_ram_ur0.u_macro u_state.u_ram_ur1.u_macro u_state.u_ram_ur2.u_macro}
}

set ::sram_taps {}
dict for {group macros} $groups {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach name $macros {
    set box [[[$block findInst $name] findITerm clk] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend pins $name/clk
  }

  # Below the middle of the group's clock pins, in the logic
  set tap_x [expr {$sum_x / [llength $macros]}]
  set tap_y [expr {$sum_y / [llength $macros] - 90.0}]
  set tap [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
    -location [list $tap_x $tap_y] -buffer_name sram_clock_$group -net_name sram_clock_$group]
  set_dont_touch $tap
  lappend ::sram_taps [list [get_full_name $tap] $pins]
}
puts "SRAM clock taps: [llength $::sram_taps]"
detailed_placement
