name,figure,value
zcull,bench_cycles,2196
zcull,bench_latency_cycles,34
zcull,bench_view_triangles_per_kcycle,333
zcull,bench_workload_from_ns,937
zcull,bench_workload_to_ns,1937
zcull,cell_area_um2,5930.9
zcull,core_area_um2,155522
zcull,die_area_um2,156430
zcull,excepted_endpoints,0
zcull,exceptions,1
zcull,hold_slack_ns,0.001897
zcull,period_ns,1
zcull,power_mw,179.45
zcull,setup_slack_ns,0.028146
zcull,synth_cells,18725
zcull,timed_endpoints,48437
zcull,wire_length_um,579267
zcull_tile,bench_cycles,2196
zcull_tile,bench_latency_cycles,34
zcull_tile,bench_view_triangles_per_kcycle,333
zcull_tile,bench_workload_from_ns,937
zcull_tile,bench_workload_to_ns,1937
zcull_tile,cell_area_um2,5496.08
zcull_tile,core_area_um2,9374.71
zcull_tile,die_area_um2,9585.07
zcull_tile,excepted_endpoints,0
zcull_tile,exceptions,1
zcull_tile,hold_slack_ns,0.004935
zcull_tile,period_ns,1
zcull_tile,power_mw,11.7604
zcull_tile,setup_slack_ns,0.007956
zcull_tile,synth_cells,42909
zcull_tile,timed_endpoints,20887
zcull_tile,wire_length_um,166499
