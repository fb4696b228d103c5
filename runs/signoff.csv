name,figure,value
bev_partition,bench_column_cycles,4096
bev_partition,bench_lanes,48
bev_partition,bench_shift_toggle_from_ns,23443
bev_partition,bench_shift_toggle_to_ns,28438
bev_partition,cell_area_um2,7889.97
bev_partition,core_area_um2,39099.6
bev_partition,die_area_um2,40870.7
bev_partition,excepted_endpoints,0
bev_partition,exceptions,4
bev_partition,hold_slack_ns,0.006977
bev_partition,period_ns,0.7407
bev_partition,power_mw,88.1726
bev_partition,setup_slack_ns,0.021793
bev_partition,synth_cells,40506
bev_partition,timed_endpoints,42261
bev_partition,wire_length_um,627817
bev_partition_1500,bench_column_cycles,4096
bev_partition_1500,bench_lanes,48
bev_partition_1500,bench_shift_toggle_from_ns,23103
bev_partition_1500,bench_shift_toggle_to_ns,28098
bev_partition_1500,cell_area_um2,8803.48
bev_partition_1500,core_area_um2,40438.6
bev_partition_1500,die_area_um2,42233
bev_partition_1500,excepted_endpoints,0
bev_partition_1500,exceptions,4
bev_partition_1500,hold_slack_ns,0.005884
bev_partition_1500,period_ns,0.6667
bev_partition_1500,power_mw,94.2351
bev_partition_1500,setup_slack_ns,0.015323
bev_partition_1500,synth_cells,45318
bev_partition_1500,timed_endpoints,49833
bev_partition_1500,wire_length_um,711471
bev_pool,bench_column_cycles,4096
bev_pool,bench_lanes,48
bev_pool,bench_shift_toggle_from_ns,23523
bev_pool,bench_shift_toggle_to_ns,28518
bev_pool,cell_area_um2,12229.1
bev_pool,core_area_um2,312918
bev_pool,die_area_um2,318067
bev_pool,excepted_endpoints,276
bev_pool,exceptions,26
bev_pool,hold_slack_ns,0.013042
bev_pool,lane_cycles_per_column,196608
bev_pool,max_delays_ns,10.7407
bev_pool,period_ns,0.7407
bev_pool,power_mw,544.542
bev_pool,setup_slack_ns,0.009436
bev_pool,synth_cells,34574
bev_pool,timed_endpoints,77328
bev_pool,wire_length_um,1.64409e+06
bev_pool_eco1,bench_column_cycles,4096
bev_pool_eco1,bench_lanes,48
bev_pool_eco1,bench_shift_toggle_from_ns,23523
bev_pool_eco1,bench_shift_toggle_to_ns,28518
bev_pool_eco1,cell_area_um2,12230.7
bev_pool_eco1,core_area_um2,312918
bev_pool_eco1,die_area_um2,318067
bev_pool_eco1,excepted_endpoints,279
bev_pool_eco1,exceptions,27
bev_pool_eco1,hold_slack_ns,0.008485
bev_pool_eco1,lane_cycles_per_column,196608
bev_pool_eco1,max_delays_ns,10.7407
bev_pool_eco1,period_ns,0.7407
bev_pool_eco1,power_mw,544.549
bev_pool_eco1,setup_slack_ns,0.01334
bev_pool_eco1,synth_cells,34575
bev_pool_eco1,timed_endpoints,77332
bev_pool_eco1,wire_length_um,1.64419e+06
bev_pool_eco2,bench_column_cycles,4096
bev_pool_eco2,bench_lanes,48
bev_pool_eco2,bench_shift_toggle_from_ns,23523
bev_pool_eco2,bench_shift_toggle_to_ns,28518
bev_pool_eco2,cell_area_um2,12243.1
bev_pool_eco2,core_area_um2,312918
bev_pool_eco2,die_area_um2,318067
bev_pool_eco2,excepted_endpoints,279
bev_pool_eco2,exceptions,27
bev_pool_eco2,hold_slack_ns,0.008474
bev_pool_eco2,lane_cycles_per_column,196608
bev_pool_eco2,max_delays_ns,10.7407
bev_pool_eco2,period_ns,0.7407
bev_pool_eco2,power_mw,544.553
bev_pool_eco2,setup_slack_ns,0.013314
bev_pool_eco2,synth_cells,34801
bev_pool_eco2,timed_endpoints,77374
bev_pool_eco2,wire_length_um,1.64478e+06
