name,figure,value
rdc_cluster,bench_cycles,17561
rdc_cluster,bench_lane_ops_per_cycle,7.785
rdc_cluster,bench_lanes,1
rdc_cluster,bench_map_link_per_cycle,1
rdc_cluster,bench_map_memory_per_cycle,1
rdc_cluster,bench_read_stream_per_cycle,1
rdc_cluster,bench_workload_end_ns,19500.3
rdc_cluster,bench_workload_start_ns,795.5
rdc_cluster,cell_area_um2,20556.3
rdc_cluster,core_area_um2,171855
rdc_cluster,die_area_um2,173682
rdc_cluster,excepted_endpoints,0
rdc_cluster,exceptions,4
rdc_cluster,hold_slack_ns,-0.026024
rdc_cluster,lane_utilization,0.973125
rdc_cluster,period_ns,1.111
rdc_cluster,power_mw,11.7437
rdc_cluster,setup_slack_ns,-2.59465
rdc_cluster,synth_cells,92152
rdc_cluster,timed_endpoints,176266
rdc_cluster,wire_length_um,1.39986e+06
rdc_tile,bench_cycles,17561
rdc_tile,bench_lane_ops_per_cycle,7.785
rdc_tile,bench_lanes,1
rdc_tile,bench_map_link_per_cycle,1
rdc_tile,bench_map_memory_per_cycle,1
rdc_tile,bench_read_stream_per_cycle,1
rdc_tile,bench_workload_end_ns,19500.3
rdc_tile,bench_workload_start_ns,795.5
rdc_tile,cell_area_um2,3639.01
rdc_tile,core_area_um2,12494.8
rdc_tile,die_area_um2,12982.3
rdc_tile,excepted_endpoints,0
rdc_tile,exceptions,2
rdc_tile,hold_slack_ns,0.009836
rdc_tile,period_ns,1.111
rdc_tile,power_mw,40.589
rdc_tile,setup_slack_ns,0.016085
rdc_tile,synth_cells,25394
rdc_tile,timed_endpoints,25094
rdc_tile,wire_length_um,159244
