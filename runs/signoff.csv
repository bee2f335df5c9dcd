name,figure,value
zcull_tile,bench_cycles,2196
zcull_tile,bench_latency_cycles,34
zcull_tile,bench_view_triangles_per_kcycle,333
zcull_tile,bench_workload_from_ns,937
zcull_tile,bench_workload_to_ns,1937
zcull_tile,cell_area_um2,5443.36
zcull_tile,core_area_um2,9385.41
zcull_tile,die_area_um2,9595.89
zcull_tile,excepted_endpoints,0
zcull_tile,exceptions,2
zcull_tile,hold_slack_ns,0.003795
zcull_tile,period_ns,1
zcull_tile,power_mw,11.5807
zcull_tile,setup_slack_ns,0.006663
zcull_tile,synth_cells,42928
zcull_tile,timed_endpoints,16696
zcull_tile,wire_length_um,165880
