name,figure,value
orpharion_sga,bench_power_from_ns,3687.35
orpharion_sga,bench_power_to_ns,18589.6
orpharion_sga,bench_strip_pixels_per_us,77.3
orpharion_sga,cell_area_um2,10089.1
orpharion_sga,core_area_um2,56735.7
orpharion_sga,die_area_um2,57798.4
orpharion_sga,excepted_endpoints,184
orpharion_sga,exceptions,14
orpharion_sga,hold_slack_ns,0.011836
orpharion_sga,max_delays_ns,1.176
orpharion_sga,period_ns,1.176
orpharion_sga,power_mw,71.9473
orpharion_sga,setup_slack_ns,0.034879
orpharion_sga,synth_cells,49699
orpharion_sga,timed_endpoints,65726
orpharion_sga,wire_length_um,413759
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
