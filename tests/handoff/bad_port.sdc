# ------------------------------------------------------------------------------
# bad_port.sdc    Bad input of check-handoff-sdc-bad
# ------------------------------------------------------------------------------
# A hand-off SDC of the functional mode at SS, as make handoff wrote it, with
# the port disp_ready misspelt disp_redy wherever it is named. The check must
# fail on the unmatched port.
# ------------------------------------------------------------------------------
# ------------------------------------------------------------------------------
# orpharion_sga_func_ss.sdc    Hand-off constraints, mode func, corner SS
# ------------------------------------------------------------------------------
# Generated; do not edit. Written by scripts/handoff_sdc.py from the signed-off
# constraints/orpharion_sga_func.sdc, which flow/handoff_sdc.tcl read in an
# OpenROAD session on the routed database (DEF, extracted SPEF, SS
# libraries) with the clock tree built, and wrote out with write_sdc.
# Times in ps, loads in fF.
#
# Stand-alone: no file is sourced and nothing depends on the environment.
# Port delays are plain numbers against the clock edge at the clock port
# (clk, hclk), with the clocks propagated through the block's own tree. The
# signed-off SDC counts each budget from the clock arrival at the register
# nearest the mean arrival of the tree; the numbers below add that arrival,
# as the timer takes it at the SS corner (with the 5% OCV derate): the
# late arrival for -max and the early one for -min. The clock latency they
# assume is therefore:
#   core_clk: 404.004 ps late (max delays), 344.711 ps early (min delays),
#     at u_seq.g_beat[9].beat_q[44]$_DFF_P_/CLK
#   fab_clk: 136.905 ps late (max delays), 116.058 ps early (min delays),
#     at u_regs.u_cfg_send.sent_lines_m1[6]$_DFF_P_/CLK
# Another corner has another latency: use the file of the corner timed.

current_design orpharion_sga

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name core_clk -period 1176.000000 [get_ports {clk}]
set_clock_uncertainty -setup 35.000000 core_clk
set_clock_uncertainty -hold 8.000000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name fab_clk -period 2500.000000 [get_ports {hclk}]
set_clock_uncertainty -setup 75.000000 fab_clk
set_clock_uncertainty -hold 8.000000 fab_clk
set_propagated_clock [get_clocks {fab_clk}]

# ==============================================================================
# Mode
# ==============================================================================

# functional mode: scan shift off
set_case_analysis 0 [get_ports {scan_en}]
# functional mode: reset synchronizers in use, bypass closed
set_case_analysis 0 [get_ports {test_mode}]

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 \
  [get_ports {clk cost_data[0] cost_data[1] cost_data[2] cost_data[3] cost_data[4] cost_data[5] \
    cost_data[6] cost_data[7] cost_data[8] cost_data[9] cost_data[10] cost_data[11] \
    cost_data[12] cost_data[13] cost_data[14] cost_data[15] cost_data[16] cost_data[17] \
    cost_data[18] cost_data[19] cost_data[20] cost_data[21] cost_data[22] cost_data[23] \
    cost_data[24] cost_data[25] cost_data[26] cost_data[27] cost_data[28] cost_data[29] \
    cost_data[30] cost_data[31] cost_data[32] cost_data[33] cost_data[34] cost_data[35] \
    cost_data[36] cost_data[37] cost_data[38] cost_data[39] cost_data[40] cost_data[41] \
    cost_data[42] cost_data[43] cost_data[44] cost_data[45] cost_data[46] cost_data[47] \
    cost_data[48] cost_data[49] cost_data[50] cost_data[51] cost_data[52] cost_data[53] \
    cost_data[54] cost_data[55] cost_data[56] cost_data[57] cost_data[58] cost_data[59] \
    cost_data[60] cost_data[61] cost_data[62] cost_data[63] cost_first cost_frame[0] \
    cost_frame[1] cost_near cost_valid disp_redy haddr[0] haddr[1] haddr[2] haddr[3] \
    haddr[4] haddr[5] haddr[6] haddr[7] haddr[8] haddr[9] haddr[10] haddr[11] hclk hready \
    hresetn hsel hsize[0] hsize[1] hsize[2] htrans[0] htrans[1] hwdata[0] hwdata[1] hwdata[2] \
    hwdata[3] hwdata[4] hwdata[5] hwdata[6] hwdata[7] hwdata[8] hwdata[9] hwdata[10] \
    hwdata[11] hwdata[12] hwdata[13] hwdata[14] hwdata[15] hwdata[16] hwdata[17] hwdata[18] \
    hwdata[19] hwdata[20] hwdata[21] hwdata[22] hwdata[23] hwdata[24] hwdata[25] hwdata[26] \
    hwdata[27] hwdata[28] hwdata[29] hwdata[30] hwdata[31] hwrite rst_n scan_en scan_in[0] \
    scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] \
    scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] \
    test_mode weight_data[0] weight_data[1] weight_data[2] weight_data[3] weight_data[4] \
    weight_data[5] weight_data[6] weight_data[7] weight_data[8] weight_data[9] \
    weight_data[10] weight_data[11] weight_data[12] weight_data[13] weight_data[14] \
    weight_data[15] weight_data[16] weight_data[17] weight_data[18] weight_data[19] \
    weight_data[20] weight_data[21] weight_data[22] weight_data[23] weight_data[24] \
    weight_data[25] weight_data[26] weight_data[27] weight_data[28] weight_data[29] \
    weight_data[30] weight_data[31] weight_first weight_frame[0] weight_frame[1] weight_valid}]
set_load -pin_load 5.000000 \
  [get_ports {cost_ready disp_data[0] disp_data[1] disp_data[2] disp_data[3] disp_data[4] disp_data[5] \
    disp_data[6] disp_data[7] disp_data[8] disp_data[9] disp_data[10] disp_data[11] \
    disp_data[12] disp_data[13] disp_data[14] disp_data[15] disp_data[16] disp_data[17] \
    disp_data[18] disp_data[19] disp_data[20] disp_data[21] disp_data[22] disp_data[23] \
    disp_data[24] disp_data[25] disp_data[26] disp_data[27] disp_data[28] disp_data[29] \
    disp_data[30] disp_data[31] disp_data[32] disp_data[33] disp_data[34] disp_data[35] \
    disp_data[36] disp_data[37] disp_data[38] disp_data[39] disp_data[40] disp_data[41] \
    disp_data[42] disp_data[43] disp_data[44] disp_data[45] disp_data[46] disp_data[47] \
    disp_data[48] disp_data[49] disp_data[50] disp_data[51] disp_data[52] disp_data[53] \
    disp_data[54] disp_data[55] disp_data[56] disp_data[57] disp_data[58] disp_data[59] \
    disp_data[60] disp_data[61] disp_data[62] disp_data[63] disp_first disp_frame[0] \
    disp_frame[1] disp_near disp_valid hrdata[0] hrdata[1] hrdata[2] hrdata[3] hrdata[4] \
    hrdata[5] hrdata[6] hrdata[7] hrdata[8] hrdata[9] hrdata[10] hrdata[11] hrdata[12] \
    hrdata[13] hrdata[14] hrdata[15] hrdata[16] hrdata[17] hrdata[18] hrdata[19] hrdata[20] \
    hrdata[21] hrdata[22] hrdata[23] hrdata[24] hrdata[25] hrdata[26] hrdata[27] hrdata[28] \
    hrdata[29] hrdata[30] hrdata[31] hreadyout hresp irq scan_out[0] scan_out[1] scan_out[2] \
    scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] \
    scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] \
    weight_ready}]

# ==============================================================================
# On-chip variation
# ==============================================================================

# 5% each way, and 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram7_256x256/fakeram7_256x256}]
set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeram7_256x256/fakeram7_256x256}]

# ==============================================================================
# Port delays
# ==============================================================================

# budget 0.000 + latency 344.711
set_input_delay 344.711 -clock core_clk -min -add_delay \
  [get_ports {cost_data[0] cost_data[1] cost_data[2] cost_data[3] cost_data[4] cost_data[5] \
    cost_data[6] cost_data[7] cost_data[8] cost_data[9] cost_data[10] cost_data[11] \
    cost_data[12] cost_data[13] cost_data[14] cost_data[15] cost_data[16] cost_data[17] \
    cost_data[18] cost_data[19] cost_data[20] cost_data[21] cost_data[22] cost_data[23] \
    cost_data[24] cost_data[25] cost_data[26] cost_data[27] cost_data[28] cost_data[29] \
    cost_data[30] cost_data[31] cost_data[32] cost_data[33] cost_data[34] cost_data[35] \
    cost_data[36] cost_data[37] cost_data[38] cost_data[39] cost_data[40] cost_data[41] \
    cost_data[42] cost_data[43] cost_data[44] cost_data[45] cost_data[46] cost_data[47] \
    cost_data[48] cost_data[49] cost_data[50] cost_data[51] cost_data[52] cost_data[53] \
    cost_data[54] cost_data[55] cost_data[56] cost_data[57] cost_data[58] cost_data[59] \
    cost_data[60] cost_data[61] cost_data[62] cost_data[63] cost_first cost_frame[0] \
    cost_frame[1] cost_near cost_valid disp_redy rst_n scan_in[0] scan_in[1] scan_in[2] \
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] \
    scan_in[11] scan_in[12] scan_in[13] scan_in[14] weight_data[0] weight_data[1] \
    weight_data[2] weight_data[3] weight_data[4] weight_data[5] weight_data[6] weight_data[7] \
    weight_data[8] weight_data[9] weight_data[10] weight_data[11] weight_data[12] \
    weight_data[13] weight_data[14] weight_data[15] weight_data[16] weight_data[17] \
    weight_data[18] weight_data[19] weight_data[20] weight_data[21] weight_data[22] \
    weight_data[23] weight_data[24] weight_data[25] weight_data[26] weight_data[27] \
    weight_data[28] weight_data[29] weight_data[30] weight_data[31] weight_first \
    weight_frame[0] weight_frame[1] weight_valid}]
# budget 530.000 + latency 404.004
set_input_delay 934.004 -clock core_clk -max -add_delay \
  [get_ports {cost_data[0] cost_data[1] cost_data[2] cost_data[3] cost_data[4] cost_data[5] \
    cost_data[6] cost_data[7] cost_data[8] cost_data[9] cost_data[10] cost_data[11] \
    cost_data[12] cost_data[13] cost_data[14] cost_data[15] cost_data[16] cost_data[17] \
    cost_data[18] cost_data[19] cost_data[20] cost_data[21] cost_data[22] cost_data[23] \
    cost_data[24] cost_data[25] cost_data[26] cost_data[27] cost_data[28] cost_data[29] \
    cost_data[30] cost_data[31] cost_data[32] cost_data[33] cost_data[34] cost_data[35] \
    cost_data[36] cost_data[37] cost_data[38] cost_data[39] cost_data[40] cost_data[41] \
    cost_data[42] cost_data[43] cost_data[44] cost_data[45] cost_data[46] cost_data[47] \
    cost_data[48] cost_data[49] cost_data[50] cost_data[51] cost_data[52] cost_data[53] \
    cost_data[54] cost_data[55] cost_data[56] cost_data[57] cost_data[58] cost_data[59] \
    cost_data[60] cost_data[61] cost_data[62] cost_data[63] cost_first cost_frame[0] \
    cost_frame[1] cost_near cost_valid disp_redy rst_n scan_in[0] scan_in[1] scan_in[2] \
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] \
    scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
# budget 640.000 + latency 404.004
set_input_delay 1044.004 -clock core_clk -max -add_delay \
  [get_ports {weight_data[0] weight_data[1] weight_data[2] weight_data[3] weight_data[4] weight_data[5] \
    weight_data[6] weight_data[7] weight_data[8] weight_data[9] weight_data[10] \
    weight_data[11] weight_data[12] weight_data[13] weight_data[14] weight_data[15] \
    weight_data[16] weight_data[17] weight_data[18] weight_data[19] weight_data[20] \
    weight_data[21] weight_data[22] weight_data[23] weight_data[24] weight_data[25] \
    weight_data[26] weight_data[27] weight_data[28] weight_data[29] weight_data[30] \
    weight_data[31] weight_first weight_frame[0] weight_frame[1] weight_valid}]
# budget 0.000 + latency 116.058
set_input_delay 116.058 -clock fab_clk -min -add_delay \
  [get_ports {haddr[0] haddr[1] haddr[2] haddr[3] haddr[4] haddr[5] haddr[6] haddr[7] haddr[8] haddr[9] \
    haddr[10] haddr[11] hready hresetn hsel hsize[0] hsize[1] hsize[2] htrans[0] htrans[1] \
    hwdata[0] hwdata[1] hwdata[2] hwdata[3] hwdata[4] hwdata[5] hwdata[6] hwdata[7] hwdata[8] \
    hwdata[9] hwdata[10] hwdata[11] hwdata[12] hwdata[13] hwdata[14] hwdata[15] hwdata[16] \
    hwdata[17] hwdata[18] hwdata[19] hwdata[20] hwdata[21] hwdata[22] hwdata[23] hwdata[24] \
    hwdata[25] hwdata[26] hwdata[27] hwdata[28] hwdata[29] hwdata[30] hwdata[31] hwrite \
    scan_in[15]}]
# budget 1250.000 + latency 136.905
set_input_delay 1386.905 -clock fab_clk -max -add_delay \
  [get_ports {haddr[0] haddr[1] haddr[2] haddr[3] haddr[4] haddr[5] haddr[6] haddr[7] haddr[8] haddr[9] \
    haddr[10] haddr[11] hready hsel hsize[0] hsize[1] hsize[2] htrans[0] htrans[1] hwdata[0] \
    hwdata[1] hwdata[2] hwdata[3] hwdata[4] hwdata[5] hwdata[6] hwdata[7] hwdata[8] hwdata[9] \
    hwdata[10] hwdata[11] hwdata[12] hwdata[13] hwdata[14] hwdata[15] hwdata[16] hwdata[17] \
    hwdata[18] hwdata[19] hwdata[20] hwdata[21] hwdata[22] hwdata[23] hwdata[24] hwdata[25] \
    hwdata[26] hwdata[27] hwdata[28] hwdata[29] hwdata[30] hwdata[31] hwrite}]
# budget 530.000 + latency 136.905
set_input_delay 666.905 -clock fab_clk -max -add_delay \
  [get_ports {hresetn scan_in[15]}]
# budget 0.000 - latency 344.711
set_output_delay -344.711 -clock core_clk -min -add_delay \
  [get_ports {cost_ready disp_data[0] disp_data[1] disp_data[2] disp_data[3] disp_data[4] disp_data[5] \
    disp_data[6] disp_data[7] disp_data[8] disp_data[9] disp_data[10] disp_data[11] \
    disp_data[12] disp_data[13] disp_data[14] disp_data[15] disp_data[16] disp_data[17] \
    disp_data[18] disp_data[19] disp_data[20] disp_data[21] disp_data[22] disp_data[23] \
    disp_data[24] disp_data[25] disp_data[26] disp_data[27] disp_data[28] disp_data[29] \
    disp_data[30] disp_data[31] disp_data[32] disp_data[33] disp_data[34] disp_data[35] \
    disp_data[36] disp_data[37] disp_data[38] disp_data[39] disp_data[40] disp_data[41] \
    disp_data[42] disp_data[43] disp_data[44] disp_data[45] disp_data[46] disp_data[47] \
    disp_data[48] disp_data[49] disp_data[50] disp_data[51] disp_data[52] disp_data[53] \
    disp_data[54] disp_data[55] disp_data[56] disp_data[57] disp_data[58] disp_data[59] \
    disp_data[60] disp_data[61] disp_data[62] disp_data[63] disp_first disp_frame[0] \
    disp_frame[1] disp_near disp_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] \
    scan_out[11] scan_out[12] scan_out[13] scan_out[14] weight_ready}]
# budget 470.000 - latency 404.004
set_output_delay 65.996 -clock core_clk -max -add_delay \
  [get_ports {cost_ready disp_data[0] disp_data[1] disp_data[2] disp_data[3] disp_data[4] disp_data[5] \
    disp_data[6] disp_data[7] disp_data[8] disp_data[9] disp_data[10] disp_data[11] \
    disp_data[12] disp_data[13] disp_data[14] disp_data[15] disp_data[16] disp_data[17] \
    disp_data[18] disp_data[19] disp_data[20] disp_data[21] disp_data[22] disp_data[23] \
    disp_data[24] disp_data[25] disp_data[26] disp_data[27] disp_data[28] disp_data[29] \
    disp_data[30] disp_data[31] disp_data[32] disp_data[33] disp_data[34] disp_data[35] \
    disp_data[36] disp_data[37] disp_data[38] disp_data[39] disp_data[40] disp_data[41] \
    disp_data[42] disp_data[43] disp_data[44] disp_data[45] disp_data[46] disp_data[47] \
    disp_data[48] disp_data[49] disp_data[50] disp_data[51] disp_data[52] disp_data[53] \
    disp_data[54] disp_data[55] disp_data[56] disp_data[57] disp_data[58] disp_data[59] \
    disp_data[60] disp_data[61] disp_data[62] disp_data[63] disp_first disp_frame[0] \
    disp_frame[1] disp_near disp_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] \
    scan_out[11] scan_out[12] scan_out[13] scan_out[14] weight_ready}]
# budget 0.000 - latency 116.058
set_output_delay -116.058 -clock fab_clk -min -add_delay \
  [get_ports {hrdata[0] hrdata[1] hrdata[2] hrdata[3] hrdata[4] hrdata[5] hrdata[6] hrdata[7] hrdata[8] \
    hrdata[9] hrdata[10] hrdata[11] hrdata[12] hrdata[13] hrdata[14] hrdata[15] hrdata[16] \
    hrdata[17] hrdata[18] hrdata[19] hrdata[20] hrdata[21] hrdata[22] hrdata[23] hrdata[24] \
    hrdata[25] hrdata[26] hrdata[27] hrdata[28] hrdata[29] hrdata[30] hrdata[31] hreadyout \
    hresp irq scan_out[15]}]
# budget 1250.000 - latency 136.905
set_output_delay 1113.095 -clock fab_clk -max -add_delay \
  [get_ports {hrdata[0] hrdata[1] hrdata[2] hrdata[3] hrdata[4] hrdata[5] hrdata[6] hrdata[7] hrdata[8] \
    hrdata[9] hrdata[10] hrdata[11] hrdata[12] hrdata[13] hrdata[14] hrdata[15] hrdata[16] \
    hrdata[17] hrdata[18] hrdata[19] hrdata[20] hrdata[21] hrdata[22] hrdata[23] hrdata[24] \
    hrdata[25] hrdata[26] hrdata[27] hrdata[28] hrdata[29] hrdata[30] hrdata[31] hreadyout \
    hresp irq}]
# budget 470.000 - latency 136.905
set_output_delay 333.095 -clock fab_clk -max -add_delay \
  [get_ports {scan_out[15]}]

# ==============================================================================
# Exceptions
# ==============================================================================

# The Liberty timing models leave out the exceptions that name -to, the
# bounds and hold false paths between the clocks: the parent carries those.

# core to fabric (status snapshot, CONFIGURED level) ends in a synchronizer or held data, bounded alike
set_max_delay -ignore_clock_latency -from [get_clocks {core_clk}] -to [get_clocks {fab_clk}] 1176.000000
# fabric to core ends in a two-flop synchronizer or in data the configuration handshake holds; one core period keeps it settled
set_max_delay -ignore_clock_latency -from [get_clocks {fab_clk}] -to [get_clocks {core_clk}] 1176.000000
# asynchronous resets enter through their synchronizers; the bound keeps the wire to the first stage short
set_max_delay -ignore_clock_latency -from [list [get_ports {hresetn}] [get_ports {rst_n}]] 1176.000000
# the clocks are asynchronous, so no hold relation exists from core to fabric
set_false_path -hold -from [get_clocks {core_clk}] -to [get_clocks {fab_clk}]
# the clocks are asynchronous, so no hold relation exists from fabric to core
set_false_path -hold -from [get_clocks {fab_clk}] -to [get_clocks {core_clk}]
# hold has no meaning on the asynchronous reset inputs in the functional mode
set_false_path -hold -from [list [get_ports {hresetn}] [get_ports {rst_n}]]
