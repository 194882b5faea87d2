name,figure,value
sfc,bench_cycles,55097
sfc,bench_line_pixels_per_cycle,1
sfc,bench_pixels_per_cycle,0.8921
sfc,bench_stall_cycles,0
sfc,cell_area_um2,1.0898e+06
sfc,core_area_um2,5.04224e+06
sfc,die_area_um2,5.43605e+06
sfc,excepted_endpoints,6065
sfc,exceptions,9
sfc,hold_slack_ns,0.060709
sfc,max_delays_ns,8
sfc,period_ns,8.333
sfc,power_mw,101.154
sfc,setup_slack_ns,0.162432
sfc,synth_cells,25667
sfc,timed_endpoints,73718
sfc,wire_length_um,5.02399e+06
sfc-eco1,bench_cycles,55097
sfc-eco1,bench_line_pixels_per_cycle,1
sfc-eco1,bench_pixels_per_cycle,0.8921
sfc-eco1,bench_stall_cycles,0
sfc-eco1,cell_area_um2,1.0898e+06
sfc-eco1,core_area_um2,5.04224e+06
sfc-eco1,die_area_um2,5.43605e+06
sfc-eco1,excepted_endpoints,6101
sfc-eco1,exceptions,9
sfc-eco1,hold_slack_ns,0.053177
sfc-eco1,max_delays_ns,8
sfc-eco1,period_ns,8.333
sfc-eco1,power_mw,101.164
sfc-eco1,setup_slack_ns,0.156899
sfc-eco1,synth_cells,25719
sfc-eco1,timed_endpoints,73763
sfc-eco1,wire_length_um,5.05194e+06
