# ------------------------------------------------------------------------------
# orpharion_sga_shift.sdc    Scan shift timing constraints
# ------------------------------------------------------------------------------
# Times in ps, loads in fF.

# ==============================================================================
# Clocks
# ==============================================================================

set shift_period 10000

# Crossings keep the functional bound of one core period of the speed grade
set core_period 1176
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}

create_clock -name core_clk -period $shift_period [get_ports clk]
create_clock -name fab_clk  -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# ==============================================================================
# Mode
# ==============================================================================

# Every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# Reset ports drive the resets directly in test
set_case_analysis 1 [get_ports test_mode]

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

source /opt/signoff/sdc.tcl

set core_ref [at_mean_arrival core_clk]
set fab_ref  [at_mean_arrival fab_clk]

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Core chains and core-side pins
set core_in  [get_ports {rst_n cost_valid cost_first cost_frame[*] cost_near cost_data[*] weight_valid weight_first weight_frame[*] weight_data[*] disp_ready}]
set core_out [get_ports {cost_ready weight_ready disp_valid disp_first disp_frame[*] disp_near disp_data[*]}]
set_input_delay  {*}$core_ref -max 3000 [concat $core_in $core_scan_in]
set_input_delay  {*}$core_ref -min 0    [concat $core_in $core_scan_in]
set_output_delay {*}$core_ref -max 3000 [concat $core_out $core_scan_out]
set_output_delay {*}$core_ref -min 0    [concat $core_out $core_scan_out]

# Fabric chain and AHB-Lite pins
set fab_in  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set fab_out [get_ports {hreadyout hresp hrdata[*] irq scan_out[15]}]
set_input_delay  {*}$fab_ref -max 3000 $fab_in
set_input_delay  {*}$fab_ref -min 0    $fab_in
set_output_delay {*}$fab_ref -max 3000 $fab_out
set_output_delay {*}$fab_ref -min 0    $fab_out

# ==============================================================================
# Reset synchronizers
# ==============================================================================

# The first stage of each reset synchronizer samples its pin as an
# asynchronous input in every mode, and test_mode bypasses both stages, so a
# capture one edge early or late changes no output. Its hold check is
# dropped as in the functional mode; the reset pins' paths through the
# bypass keep theirs.
set_false_path -hold -from [get_ports {rst_n hresetn}] -to [get_cells {u_rst_core.stage1_n* u_rst_fab.stage1_n*}]

# ==============================================================================
# Clock crossings
# ==============================================================================

# Chains never cross a domain. What remains between the clocks ends in a
# synchronizer or held data, bounded as in the functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Paths back to the fabric, bounded alike
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The clocks are asynchronous, so no hold relation exists across them
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Same for the paths back to the fabric
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
