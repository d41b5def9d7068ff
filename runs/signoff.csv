name,figure,value
vc_cluster,bench_workload_cycles,3911
vc_cluster,bench_workload_stall_cycles,0
vc_cluster,bench_workload_words,3911
vc_cluster,cell_area_um2,8789.16
vc_cluster,core_area_um2,26639.4
vc_cluster,die_area_um2,28074.1
vc_cluster,die_aspect,1.19366
vc_cluster,excepted_endpoints,284
vc_cluster,exceptions,10
vc_cluster,hold_slack_ns,0.003031
vc_cluster,max_delays_ns,11.111
vc_cluster,period_ns,1.111
vc_cluster,power_mw,51.1497
vc_cluster,setup_slack_ns,0.015317
vc_cluster,synth_cells,48156
vc_cluster,timed_endpoints,45294
vc_cluster,wire_length_um,498456
vc_cluster,workload_issue_rate,1
vc_cluster,workload_stall_pct,0
vc_cluster_eco1,bench_workload_cycles,3914
vc_cluster_eco1,bench_workload_stall_cycles,3
vc_cluster_eco1,bench_workload_words,3911
vc_cluster_eco1,cell_area_um2,8762.55
vc_cluster_eco1,core_area_um2,26639.4
vc_cluster_eco1,die_area_um2,28074.1
vc_cluster_eco1,die_aspect,1.19366
vc_cluster_eco1,excepted_endpoints,284
vc_cluster_eco1,exceptions,10
vc_cluster_eco1,hold_slack_ns,0.006334
vc_cluster_eco1,max_delays_ns,11.111
vc_cluster_eco1,period_ns,1.111
vc_cluster_eco1,power_mw,51.3447
vc_cluster_eco1,setup_slack_ns,0.020785
vc_cluster_eco1,synth_cells,48232
vc_cluster_eco1,timed_endpoints,45262
vc_cluster_eco1,wire_length_um,471942
vc_cluster_eco1,workload_issue_rate,0.999234
vc_cluster_eco1,workload_stall_pct,0.0766479
