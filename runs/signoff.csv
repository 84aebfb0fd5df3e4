name,figure,value
orpharion_sga,bench_power_from_ns,3687.35
orpharion_sga,bench_power_to_ns,18589.6
orpharion_sga,bench_strip_pixels_per_us,77.3
orpharion_sga,cell_area_um2,10346.3
orpharion_sga,core_area_um2,56735.7
orpharion_sga,die_area_um2,57798.4
orpharion_sga,excepted_endpoints,186
orpharion_sga,exceptions,15
orpharion_sga,hold_slack_ns,0.009687
orpharion_sga,max_delays_ns,1.176
orpharion_sga,period_ns,1.176
orpharion_sga,power_mw,72.0399
orpharion_sga,setup_slack_ns,0.085476
orpharion_sga,synth_cells,50060
orpharion_sga,timed_endpoints,65798
orpharion_sga,wire_length_um,422549
orpharion_sga-1000,bench_power_from_ns,3141.5
orpharion_sga-1000,bench_power_to_ns,15813.5
orpharion_sga-1000,bench_strip_pixels_per_us,90.91
orpharion_sga-1000,cell_area_um2,10445.4
orpharion_sga-1000,core_area_um2,56735.7
orpharion_sga-1000,die_area_um2,57798.4
orpharion_sga-1000,excepted_endpoints,186
orpharion_sga-1000,exceptions,15
orpharion_sga-1000,hold_slack_ns,0.00343
orpharion_sga-1000,max_delays_ns,1
orpharion_sga-1000,period_ns,1
orpharion_sga-1000,power_mw,78.9919
orpharion_sga-1000,setup_slack_ns,0.034209
orpharion_sga-1000,synth_cells,50185
orpharion_sga-1000,timed_endpoints,65798
orpharion_sga-1000,wire_length_um,427713
orpharion_sga-eco,bench_power_from_ns,3687.35
orpharion_sga-eco,bench_power_to_ns,18589.6
orpharion_sga-eco,bench_strip_pixels_per_us,77.3
orpharion_sga-eco,cell_area_um2,10091.3
orpharion_sga-eco,core_area_um2,56735.7
orpharion_sga-eco,die_area_um2,57798.4
orpharion_sga-eco,excepted_endpoints,184
orpharion_sga-eco,exceptions,14
orpharion_sga-eco,hold_slack_ns,0.01162
orpharion_sga-eco,max_delays_ns,1.176
orpharion_sga-eco,period_ns,1.176
orpharion_sga-eco,power_mw,71.9711
orpharion_sga-eco,setup_slack_ns,0.031972
orpharion_sga-eco,synth_cells,49851
orpharion_sga-eco,timed_endpoints,65726
orpharion_sga-eco,wire_length_um,414125
orpharion_sga-metal,bench_power_from_ns,3687.35
orpharion_sga-metal,bench_power_to_ns,18589.6
orpharion_sga-metal,bench_strip_pixels_per_us,77.3
orpharion_sga-metal,cell_area_um2,10375.9
orpharion_sga-metal,core_area_um2,56735.7
orpharion_sga-metal,die_area_um2,57798.4
orpharion_sga-metal,excepted_endpoints,186
orpharion_sga-metal,exceptions,15
orpharion_sga-metal,hold_slack_ns,0.01086
orpharion_sga-metal,max_delays_ns,1.176
orpharion_sga-metal,period_ns,1.176
orpharion_sga-metal,power_mw,71.9518
orpharion_sga-metal,setup_slack_ns,0.092678
orpharion_sga-metal,synth_cells,49874
orpharion_sga-metal,timed_endpoints,65726
orpharion_sga-metal,wire_length_um,423687
orpharion_sga-metal-1000,bench_power_from_ns,3141.5
orpharion_sga-metal-1000,bench_power_to_ns,15813.5
orpharion_sga-metal-1000,bench_strip_pixels_per_us,90.91
orpharion_sga-metal-1000,cell_area_um2,10383.8
orpharion_sga-metal-1000,core_area_um2,56735.7
orpharion_sga-metal-1000,die_area_um2,57798.4
orpharion_sga-metal-1000,excepted_endpoints,186
orpharion_sga-metal-1000,exceptions,15
orpharion_sga-metal-1000,hold_slack_ns,0.012254
orpharion_sga-metal-1000,max_delays_ns,1
orpharion_sga-metal-1000,period_ns,1
orpharion_sga-metal-1000,power_mw,79.0407
orpharion_sga-metal-1000,setup_slack_ns,0.022484
orpharion_sga-metal-1000,synth_cells,49873
orpharion_sga-metal-1000,timed_endpoints,65734
orpharion_sga-metal-1000,wire_length_um,426865
orpharion_sga-metal-nw,bench_power_from_ns,3687.35
orpharion_sga-metal-nw,bench_power_to_ns,18589.6
orpharion_sga-metal-nw,bench_strip_pixels_per_us,77.3
orpharion_sga-metal-nw,cell_area_um2,10419.3
orpharion_sga-metal-nw,core_area_um2,56735.7
orpharion_sga-metal-nw,die_area_um2,57798.4
orpharion_sga-metal-nw,excepted_endpoints,186
orpharion_sga-metal-nw,exceptions,15
orpharion_sga-metal-nw,hold_slack_ns,0.01216
orpharion_sga-metal-nw,max_delays_ns,1.176
orpharion_sga-metal-nw,period_ns,1.176
orpharion_sga-metal-nw,power_mw,72.2281
orpharion_sga-metal-nw,setup_slack_ns,0.058463
orpharion_sga-metal-nw,synth_cells,49874
orpharion_sga-metal-nw,timed_endpoints,65734
orpharion_sga-metal-nw,wire_length_um,446503
orpharion_sga-nw,bench_power_from_ns,3687.35
orpharion_sga-nw,bench_power_to_ns,18589.6
orpharion_sga-nw,bench_strip_pixels_per_us,77.3
orpharion_sga-nw,cell_area_um2,10467.7
orpharion_sga-nw,core_area_um2,56735.7
orpharion_sga-nw,die_area_um2,57798.4
orpharion_sga-nw,excepted_endpoints,186
orpharion_sga-nw,exceptions,15
orpharion_sga-nw,hold_slack_ns,0.011458
orpharion_sga-nw,max_delays_ns,1.176
orpharion_sga-nw,period_ns,1.176
orpharion_sga-nw,power_mw,72.3058
orpharion_sga-nw,setup_slack_ns,0.050963
orpharion_sga-nw,synth_cells,50060
orpharion_sga-nw,timed_endpoints,65798
orpharion_sga-nw,wire_length_um,445724
