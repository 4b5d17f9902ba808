name,figure,value
rast_lane,bench_cycles,18044
rast_lane,bench_decider_wait_cycles,3396
rast_lane,bench_spots_per_cycle,16
rast_lane,cell_area_um2,12217.3
rast_lane,core_area_um2,25471.4
rast_lane,die_area_um2,26169.6
rast_lane,excepted_endpoints,1044
rast_lane,exceptions,6
rast_lane,hold_slack_ns,0.005819
rast_lane,max_delays_ns,0.714
rast_lane,period_ns,0.714
rast_lane,power_mw,105.618
rast_lane,setup_slack_ns,0.048838
rast_lane,synth_cells,65660
rast_lane,timed_endpoints,61412
rast_lane,wire_length_um,443960
