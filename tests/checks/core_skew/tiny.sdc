# ------------------------------------------------------------------------------
# tiny.sdc    Clock and derates of the skew test designs
# ------------------------------------------------------------------------------
# Times in ps.

create_clock -name core_clk -period 1176 [get_ports clk]
set_input_delay  100 -clock core_clk [get_ports {en d[*]}]
set_output_delay 100 -clock core_clk [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
