name,figure,value
bev_partition,bench_column_cycles,4096
bev_partition,bench_lanes,48
bev_partition,cell_area_um2,7873.83
bev_partition,core_area_um2,39099.6
bev_partition,die_area_um2,40870.7
bev_partition,excepted_endpoints,0
bev_partition,exceptions,4
bev_partition,hold_slack_ns,-0.000899
bev_partition,period_ns,0.7407
bev_partition,power_mw,88.2719
bev_partition,setup_slack_ns,0.024128
bev_partition,synth_cells,40506
bev_partition,timed_endpoints,42261
bev_partition,wire_length_um,628678
