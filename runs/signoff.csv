name,figure,value
lorcha_rast,bench_cycles,18044
lorcha_rast,bench_decider_wait_cycles,3396
lorcha_rast,bench_spots_per_cycle,16
lorcha_rast,cell_area_um2,5941.01
lorcha_rast,core_area_um2,184876
lorcha_rast,die_area_um2,186923
lorcha_rast,excepted_endpoints,6416
lorcha_rast,exceptions,12
lorcha_rast,hold_slack_ns,0.013046
lorcha_rast,max_delays_ns,0.714
lorcha_rast,multicycles,3
lorcha_rast,period_ns,0.714
lorcha_rast,power_mw,475.686
lorcha_rast,setup_slack_ns,0.060591
lorcha_rast,synth_cells,24626
lorcha_rast,timed_endpoints,37684
lorcha_rast,wire_length_um,800650
lorcha_rast_1500,bench_cycles,18353
lorcha_rast_1500,bench_decider_wait_cycles,3396
lorcha_rast_1500,bench_spots_per_cycle,16
lorcha_rast_1500,cell_area_um2,6028.51
lorcha_rast_1500,core_area_um2,184876
lorcha_rast_1500,die_area_um2,186923
lorcha_rast_1500,excepted_endpoints,6416
lorcha_rast_1500,exceptions,12
lorcha_rast_1500,hold_slack_ns,0.012148
lorcha_rast_1500,max_delays_ns,0.666
lorcha_rast_1500,multicycles,3
lorcha_rast_1500,period_ns,0.666
lorcha_rast_1500,power_mw,509.546
lorcha_rast_1500,setup_slack_ns,0.010915
lorcha_rast_1500,synth_cells,24681
lorcha_rast_1500,timed_endpoints,37684
lorcha_rast_1500,wire_length_um,781799
lorcha_rast_kit,bench_cycles,18044
lorcha_rast_kit,bench_decider_wait_cycles,3396
lorcha_rast_kit,bench_spots_per_cycle,16
lorcha_rast_kit,cell_area_um2,5941.64
lorcha_rast_kit,core_area_um2,184876
lorcha_rast_kit,die_area_um2,186923
lorcha_rast_kit,excepted_endpoints,6416
lorcha_rast_kit,exceptions,12
lorcha_rast_kit,hold_slack_ns,0.013379
lorcha_rast_kit,max_delays_ns,0.714
lorcha_rast_kit,multicycles,3
lorcha_rast_kit,period_ns,0.714
lorcha_rast_kit,power_mw,477.185
lorcha_rast_kit,setup_slack_ns,0.055091
lorcha_rast_kit,synth_cells,24626
lorcha_rast_kit,timed_endpoints,37684
lorcha_rast_kit,wire_length_um,800701
rast_lane,bench_cycles,18044
rast_lane,bench_decider_wait_cycles,3396
rast_lane,bench_spots_per_cycle,16
rast_lane,cell_area_um2,11480.5
rast_lane,core_area_um2,25471.4
rast_lane,die_area_um2,26169.6
rast_lane,excepted_endpoints,1044
rast_lane,exceptions,6
rast_lane,hold_slack_ns,0.009047
rast_lane,max_delays_ns,0.714
rast_lane,period_ns,0.714
rast_lane,power_mw,105.557
rast_lane,setup_slack_ns,0.084998
rast_lane,synth_cells,65660
rast_lane,timed_endpoints,61412
rast_lane,wire_length_um,455176
rast_lane_1500,bench_cycles,18353
rast_lane_1500,bench_decider_wait_cycles,3396
rast_lane_1500,bench_spots_per_cycle,16
rast_lane_1500,cell_area_um2,11611.7
rast_lane_1500,core_area_um2,25471.4
rast_lane_1500,die_area_um2,26169.6
rast_lane_1500,excepted_endpoints,1044
rast_lane_1500,exceptions,6
rast_lane_1500,hold_slack_ns,0.010424
rast_lane_1500,max_delays_ns,0.666
rast_lane_1500,period_ns,0.666
rast_lane_1500,power_mw,112.938
rast_lane_1500,setup_slack_ns,0.034462
rast_lane_1500,synth_cells,67428
rast_lane_1500,timed_endpoints,61412
rast_lane_1500,wire_length_um,458793
rast_lane_kit,bench_cycles,18044
rast_lane_kit,bench_decider_wait_cycles,3396
rast_lane_kit,bench_spots_per_cycle,16
rast_lane_kit,cell_area_um2,11528.5
rast_lane_kit,core_area_um2,25471.4
rast_lane_kit,die_area_um2,26169.6
rast_lane_kit,excepted_endpoints,1044
rast_lane_kit,exceptions,6
rast_lane_kit,hold_slack_ns,0.010649
rast_lane_kit,max_delays_ns,0.714
rast_lane_kit,period_ns,0.714
rast_lane_kit,power_mw,105.857
rast_lane_kit,setup_slack_ns,0.054954
rast_lane_kit,synth_cells,65660
rast_lane_kit,timed_endpoints,61412
rast_lane_kit,wire_length_um,456238
