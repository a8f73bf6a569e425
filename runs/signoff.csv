name,figure,value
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
rdc_tile,hold_slack_ns,0.009617
rdc_tile,period_ns,1.111
rdc_tile,power_mw,40.5901
rdc_tile,setup_slack_ns,0.01631
rdc_tile,synth_cells,25394
rdc_tile,timed_endpoints,25068
rdc_tile,wire_length_um,159235
