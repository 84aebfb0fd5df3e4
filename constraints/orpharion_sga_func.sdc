# ------------------------------------------------------------------------------
# orpharion_sga_func.sdc    Functional-mode timing constraints
# ------------------------------------------------------------------------------
# Times in ps, loads in fF.

# ==============================================================================
# Clocks
# ==============================================================================

# The speed grade sets the core period (CORE_PERIOD_PS). The crossings' and
# the resets' bound below is one core period of the grade.
set core_period 1176
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
set fab_period  2500

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name fab_clk  -period $fab_period  [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# ==============================================================================
# Mode
# ==============================================================================

if {![info exists ::env(LAYOUT_SHIFT_PATHS)]} {
  # Shift is a mode of its own, so the scan enable is held off here. The
  # layout leaves it free, so that repair also sees the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}
# The reset synchronizers are bypassed only in test. With test_mode at 0 the
# kept gate of each bypass is closed, so a reset pin reaches its first
# synchronizer stage alone.
set_case_analysis 0 [get_ports test_mode]

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have one typical view only, so their arcs carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ==============================================================================
# Port budgets
# ==============================================================================

# Delays count from the mean clock arrival at the registers once the tree is
# built, so this file is read again after clock tree synthesis.
source /opt/signoff/sdc.tcl

set core_ref [at_mean_arrival core_clk]
set fab_ref  [at_mean_arrival fab_clk]

# Minimum delays at the ports. The layout repairs hold with one margin on
# every path (HOLD_SLACK_MARGIN in flow/cts.mk); port paths lose more of it
# on the way to sign-off than paths inside the block, so the layout's
# variant of this file lowers the ports' minimum delays by a further margin
# of their own (LAYOUT_PORT_HOLD_MARGIN, in ps). A lower minimum delay makes
# hold harder at inputs and outputs alike: an input's data arrives earlier,
# and an output's data must stay longer after the capture edge. Sign-off
# reads 0.
set in_min  0
set out_min 0
if {[info exists ::env(LAYOUT_SHIFT_PATHS)] && [info exists ::env(LAYOUT_PORT_HOLD_MARGIN)]} {
  set in_min  [expr {-$::env(LAYOUT_PORT_HOLD_MARGIN)}]
  set out_min [expr {-$::env(LAYOUT_PORT_HOLD_MARGIN)}]
}

# Score link
set score_in [get_ports {cost_valid cost_first cost_frame[*] cost_near cost_data[*]}]
set_input_delay  {*}$core_ref -max 530 $score_in
set_input_delay  {*}$core_ref -min $in_min $score_in
set_output_delay {*}$core_ref -max 470 [get_ports cost_ready]
set_output_delay {*}$core_ref -min $out_min [get_ports cost_ready]

# Weight link
set weight_in [get_ports {weight_valid weight_first weight_frame[*] weight_data[*]}]
set_input_delay  {*}$core_ref -max 640 $weight_in
set_input_delay  {*}$core_ref -min $in_min $weight_in
set_output_delay {*}$core_ref -max 470 [get_ports weight_ready]
set_output_delay {*}$core_ref -min $out_min [get_ports weight_ready]

# Output link
set disp_out [get_ports {disp_valid disp_first disp_frame[*] disp_near disp_data[*]}]
set_output_delay {*}$core_ref -max 470 $disp_out
set_output_delay {*}$core_ref -min $out_min $disp_out
set_input_delay  {*}$core_ref -max 530 [get_ports disp_ready]
set_input_delay  {*}$core_ref -min $in_min [get_ports disp_ready]

# AHB-Lite and interrupt
set ahb_in  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay  {*}$fab_ref -max 1250 $ahb_in
set_input_delay  {*}$fab_ref -min $in_min $ahb_in
set_output_delay {*}$fab_ref -max 1250 $ahb_out
set_output_delay {*}$fab_ref -min $out_min $ahb_out

# Scan chains, idle in this mode
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_ref -max 530 $core_scan_in
set_input_delay  {*}$core_ref -min $in_min $core_scan_in
set_output_delay {*}$core_ref -max 470 $core_scan_out
set_output_delay {*}$core_ref -min $out_min $core_scan_out
set_input_delay  {*}$fab_ref  -max 530 [get_ports {scan_in[15]}]
set_input_delay  {*}$fab_ref  -min $in_min [get_ports {scan_in[15]}]
set_output_delay {*}$fab_ref  -max 470 [get_ports {scan_out[15]}]
set_output_delay {*}$fab_ref  -min $out_min [get_ports {scan_out[15]}]

# ==============================================================================
# Asynchronous inputs and clock crossings
# ==============================================================================

# The resets get a delay on the clock of their synchronizer, so that the
# bound below has an arrival to start from
set_input_delay  {*}$core_ref -max 530 [get_ports rst_n]
set_input_delay  {*}$core_ref -min $in_min [get_ports rst_n]
set_input_delay  {*}$fab_ref  -max 530 [get_ports hresetn]
set_input_delay  {*}$fab_ref  -min $in_min [get_ports hresetn]

# rst_n and hresetn are asynchronous to both clocks and enter through their
# reset synchronizers. The bound keeps the wire to the first stage short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Hold has no meaning on an asynchronous input. The shift mode drops the
# check into the first stages as well, so the layout needs none.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Every path between the two clocks ends in a two-flop synchronizer or in data
# that the configuration handshake holds stable. One core period keeps the
# held data settled before the synchronized request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Status snapshot and CONFIGURED level back to the fabric, bounded alike
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The clocks are asynchronous, so no hold relation exists across them
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Same for the paths back to the fabric
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
