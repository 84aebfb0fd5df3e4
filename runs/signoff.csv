name,figure,value
orpharion_sga,bench_power_from_ns,3687.35
orpharion_sga,bench_power_to_ns,18589.6
orpharion_sga,bench_strip_pixels_per_us,77.3
orpharion_sga,cell_area_um2,10782
orpharion_sga,core_area_um2,56735.7
orpharion_sga,die_area_um2,57798.4
orpharion_sga,excepted_endpoints,184
orpharion_sga,exceptions,14
orpharion_sga,hold_slack_ns,0.014456
orpharion_sga,max_delays_ns,1.176
orpharion_sga,period_ns,1.176
orpharion_sga,power_mw,72.4709
orpharion_sga,setup_slack_ns,0.051791
orpharion_sga,synth_cells,49699
orpharion_sga,timed_endpoints,65658
orpharion_sga,wire_length_um,416739
