name,figure,value
dpd_lane,bench_latency_cycles,5
dpd_lane,bench_samples_per_cycle,4
dpd_lane,cell_area_um2,3510.41
dpd_lane,core_area_um2,5745.22
dpd_lane,die_area_um2,6143.2
dpd_lane,excepted_endpoints,0
dpd_lane,exceptions,2
dpd_lane,hold_slack_ns,0.00667
dpd_lane,period_ns,0.8889
dpd_lane,power_mw,12.4915
dpd_lane,setup_slack_ns,0.011651
dpd_lane,synth_cells,17047
dpd_lane,timed_endpoints,43274
dpd_lane,wire_length_um,130993
