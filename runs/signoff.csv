name,figure,value
dpd_lane,bench_latency_cycles,5
dpd_lane,bench_samples_per_cycle,4
dpd_lane,cell_area_um2,3324.87
dpd_lane,core_area_um2,5745.22
dpd_lane,die_area_um2,6143.2
dpd_lane,excepted_endpoints,0
dpd_lane,exceptions,2
dpd_lane,hold_slack_ns,0.0043
dpd_lane,period_ns,0.8889
dpd_lane,power_mw,12.4609
dpd_lane,setup_slack_ns,0.024747
dpd_lane,synth_cells,17047
dpd_lane,timed_endpoints,43274
dpd_lane,wire_length_um,142029
fulmar_dpd,bench_latency_cycles,5
fulmar_dpd,bench_samples_per_cycle,4
fulmar_dpd,bench_updates_per_cycle,2
fulmar_dpd,cell_area_um2,4025.77
fulmar_dpd,core_area_um2,81190
fulmar_dpd,die_area_um2,81430.9
fulmar_dpd,excepted_endpoints,268
fulmar_dpd,exceptions,37
fulmar_dpd,hold_slack_ns,0.001982
fulmar_dpd,max_delays_ns,12.2222
fulmar_dpd,period_ns,0.8889
fulmar_dpd,power_mw,169.788
fulmar_dpd,setup_slack_ns,0.009561
fulmar_dpd,synth_cells,22316
fulmar_dpd,timed_endpoints,37182
fulmar_dpd,wire_length_um,233030
