name,figure,value
lorcha_rast,bench_cycles,18044
lorcha_rast,bench_decider_wait_cycles,3396
lorcha_rast,bench_spots_per_cycle,16
lorcha_rast,cell_area_um2,5902.9
lorcha_rast,core_area_um2,184876
lorcha_rast,die_area_um2,186923
lorcha_rast,excepted_endpoints,6416
lorcha_rast,exceptions,12
lorcha_rast,hold_slack_ns,0.012786
lorcha_rast,max_delays_ns,0.714
lorcha_rast,multicycles,3
lorcha_rast,period_ns,0.714
lorcha_rast,power_mw,475.044
lorcha_rast,setup_slack_ns,0.096327
lorcha_rast,synth_cells,24680
lorcha_rast,timed_endpoints,37716
lorcha_rast,wire_length_um,767571
lorcha_rast_1500,bench_cycles,18353
lorcha_rast_1500,bench_decider_wait_cycles,3396
lorcha_rast_1500,bench_spots_per_cycle,16
lorcha_rast_1500,cell_area_um2,5975.47
lorcha_rast_1500,core_area_um2,184876
lorcha_rast_1500,die_area_um2,186923
lorcha_rast_1500,excepted_endpoints,6416
lorcha_rast_1500,exceptions,12
lorcha_rast_1500,hold_slack_ns,0.012414
lorcha_rast_1500,max_delays_ns,0.666
lorcha_rast_1500,multicycles,3
lorcha_rast_1500,period_ns,0.666
lorcha_rast_1500,power_mw,510.13
lorcha_rast_1500,setup_slack_ns,0.020835
lorcha_rast_1500,synth_cells,24691
lorcha_rast_1500,timed_endpoints,37716
lorcha_rast_1500,wire_length_um,788914
lorcha_rast_kit,bench_cycles,18044
lorcha_rast_kit,bench_decider_wait_cycles,3396
lorcha_rast_kit,bench_spots_per_cycle,16
lorcha_rast_kit,cell_area_um2,5903.33
lorcha_rast_kit,core_area_um2,184876
lorcha_rast_kit,die_area_um2,186923
lorcha_rast_kit,excepted_endpoints,6416
lorcha_rast_kit,exceptions,12
lorcha_rast_kit,hold_slack_ns,0.01328
lorcha_rast_kit,max_delays_ns,0.714
lorcha_rast_kit,multicycles,3
lorcha_rast_kit,period_ns,0.714
lorcha_rast_kit,power_mw,476.483
lorcha_rast_kit,setup_slack_ns,0.081174
lorcha_rast_kit,synth_cells,24680
lorcha_rast_kit,timed_endpoints,37716
lorcha_rast_kit,wire_length_um,767582
rast_lane,bench_cycles,18044
rast_lane,bench_decider_wait_cycles,3396
rast_lane,bench_spots_per_cycle,16
rast_lane,cell_area_um2,11467.9
rast_lane,core_area_um2,25471.4
rast_lane,die_area_um2,26169.6
rast_lane,excepted_endpoints,1044
rast_lane,exceptions,6
rast_lane,hold_slack_ns,0.006174
rast_lane,max_delays_ns,0.714
rast_lane,period_ns,0.714
rast_lane,power_mw,105.37
rast_lane,setup_slack_ns,0.083295
rast_lane,synth_cells,65475
rast_lane,timed_endpoints,61418
rast_lane,wire_length_um,458325
rast_lane_1500,bench_cycles,18353
rast_lane_1500,bench_decider_wait_cycles,3396
rast_lane_1500,bench_spots_per_cycle,16
rast_lane_1500,cell_area_um2,11600.1
rast_lane_1500,core_area_um2,25471.4
rast_lane_1500,die_area_um2,26169.6
rast_lane_1500,excepted_endpoints,1044
rast_lane_1500,exceptions,6
rast_lane_1500,hold_slack_ns,0.008452
rast_lane_1500,max_delays_ns,0.666
rast_lane_1500,period_ns,0.666
rast_lane_1500,power_mw,113.199
rast_lane_1500,setup_slack_ns,0.033203
rast_lane_1500,synth_cells,67355
rast_lane_1500,timed_endpoints,61418
rast_lane_1500,wire_length_um,453005
rast_lane_kit,bench_cycles,18044
rast_lane_kit,bench_decider_wait_cycles,3396
rast_lane_kit,bench_spots_per_cycle,16
rast_lane_kit,cell_area_um2,11522.4
rast_lane_kit,core_area_um2,25471.4
rast_lane_kit,die_area_um2,26169.6
rast_lane_kit,excepted_endpoints,1044
rast_lane_kit,exceptions,6
rast_lane_kit,hold_slack_ns,0.008468
rast_lane_kit,max_delays_ns,0.714
rast_lane_kit,period_ns,0.714
rast_lane_kit,power_mw,105.658
rast_lane_kit,setup_slack_ns,0.045325
rast_lane_kit,synth_cells,65475
rast_lane_kit,timed_endpoints,61418
rast_lane_kit,wire_length_um,459380
