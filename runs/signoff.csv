name,figure,value
mxu_cluster,bench_macs_per_cycle_mxfp4,512
mxu_cluster,bench_macs_per_cycle_mxfp6,341.33
mxu_cluster,bench_macs_per_cycle_mxfp8,256
mxu_cluster,cell_area_um2,6522.39
mxu_cluster,core_area_um2,162826
mxu_cluster,die_area_um2,163035
mxu_cluster,excepted_endpoints,622
mxu_cluster,exceptions,14
mxu_cluster,hold_slack_ns,0.003567
mxu_cluster,max_delays_ns,0.943
mxu_cluster,period_ns,0.943
mxu_cluster,power_mw,140.894
mxu_cluster,setup_slack_ns,0.014446
mxu_cluster,synth_cells,25465
mxu_cluster,timed_endpoints,58139
mxu_cluster,wire_length_um,1.077e+06
mxu_tile,bench_macs_per_cycle_mxfp4,512
mxu_tile,bench_macs_per_cycle_mxfp6,341.33
mxu_tile,bench_macs_per_cycle_mxfp8,256
mxu_tile,cell_area_um2,4769.53
mxu_tile,core_area_um2,7096.38
mxu_tile,die_area_um2,7464.96
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.004721
mxu_tile,period_ns,0.943
mxu_tile,power_mw,8.11611
mxu_tile,setup_slack_ns,0.006621
mxu_tile,synth_cells,24252
mxu_tile,timed_endpoints,26336
mxu_tile,wire_length_um,230967
