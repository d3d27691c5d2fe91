name,figure,value
loddon_itr,bench_lanes,1
loddon_itr,bench_window_cycles,12908
loddon_itr,bench_window_nodes,512
loddon_itr,cell_area_um2,7552.13
loddon_itr,core_area_um2,31368.4
loddon_itr,die_area_um2,32576.3
loddon_itr,excepted_endpoints,8
loddon_itr,exceptions,7
loddon_itr,hold_slack_ns,0.004006
loddon_itr,lane_cycles_per_node,25.2109
loddon_itr,max_delays_ns,1.176
loddon_itr,period_ns,1.176
loddon_itr,power_mw,53.0533
loddon_itr,setup_slack_ns,0.078308
loddon_itr,synth_cells,45676
loddon_itr,timed_endpoints,39756
loddon_itr,wire_length_um,510309
loddon_itr_2lane,bench_lanes,2
loddon_itr_2lane,bench_window_cycles,6464
loddon_itr_2lane,bench_window_nodes,510
loddon_itr_2lane,cell_area_um2,10470.5
loddon_itr_2lane,core_area_um2,36354.4
loddon_itr_2lane,cycles_per_node,12.6745
loddon_itr_2lane,die_area_um2,37651.5
loddon_itr_2lane,excepted_endpoints,8
loddon_itr_2lane,exceptions,7
loddon_itr_2lane,hold_slack_ns,0.00598
loddon_itr_2lane,lane_cycles_per_node,25.349
loddon_itr_2lane,max_delays_ns,1.176
loddon_itr_2lane,period_ns,1.176
loddon_itr_2lane,power_mw,60.0449
loddon_itr_2lane,setup_slack_ns,0.073142
loddon_itr_2lane,synth_cells,62671
loddon_itr_2lane,timed_endpoints,52620
loddon_itr_2lane,wire_length_um,725719
