name,figure,value
xlat,bench_ingress_gbps,256
xlat,bench_latency_cycles,14
xlat,bench_traffic_end_ns,11610.5
xlat,bench_traffic_start_ns,6970.5
xlat,cell_area_um2,7269.62
xlat,core_area_um2,35943.8
xlat,die_area_um2,37632.7
xlat,excepted_endpoints,330
xlat,exceptions,24
xlat,hold_slack_ns,0.007891
xlat,max_delays_ns,1
xlat,period_ns,1
xlat,power_mw,94.6933
xlat,setup_slack_ns,0.077994
xlat,synth_cells,36282
xlat,timed_endpoints,51028
xlat,wire_length_um,501377
xlat_compact,bench_ingress_gbps,256
xlat_compact,bench_latency_cycles,14
xlat_compact,bench_traffic_end_ns,11610.5
xlat_compact,bench_traffic_start_ns,6970.5
xlat_compact,cell_area_um2,7317.18
xlat_compact,core_area_um2,28576.8
xlat_compact,die_area_um2,30093.1
xlat_compact,excepted_endpoints,330
xlat_compact,exceptions,24
xlat_compact,hold_slack_ns,0.006737
xlat_compact,max_delays_ns,1
xlat_compact,period_ns,1
xlat_compact,power_mw,95.4477
xlat_compact,setup_slack_ns,0.021361
xlat_compact,synth_cells,36231
xlat_compact,timed_endpoints,51072
xlat_compact,wire_length_um,548307
xlat_ecn,bench_ingress_gbps,256
xlat_ecn,bench_latency_cycles,14
xlat_ecn,bench_traffic_end_ns,11610.5
xlat_ecn,bench_traffic_start_ns,6970.5
xlat_ecn,cell_area_um2,7283.44
xlat_ecn,core_area_um2,35943.8
xlat_ecn,die_area_um2,37632.7
xlat_ecn,excepted_endpoints,330
xlat_ecn,exceptions,24
xlat_ecn,hold_slack_ns,0.007891
xlat_ecn,max_delays_ns,1
xlat_ecn,period_ns,1
xlat_ecn,power_mw,94.7375
xlat_ecn,setup_slack_ns,0.078088
xlat_ecn,synth_cells,36231
xlat_ecn,timed_endpoints,51072
xlat_ecn,wire_length_um,504903
xlat_fast,bench_ingress_gbps,307.7
xlat_fast,bench_latency_cycles,14
xlat_fast,bench_traffic_end_ns,10817.2
xlat_fast,bench_traffic_start_ns,6956.8
xlat_fast,cell_area_um2,7332.17
xlat_fast,core_area_um2,35943.8
xlat_fast,die_area_um2,37632.7
xlat_fast,excepted_endpoints,330
xlat_fast,exceptions,24
xlat_fast,hold_slack_ns,0.007466
xlat_fast,max_delays_ns,0.832
xlat_fast,period_ns,0.832
xlat_fast,power_mw,113.828
xlat_fast,setup_slack_ns,0.040085
xlat_fast,synth_cells,36370
xlat_fast,timed_endpoints,51028
xlat_fast,wire_length_um,513564
xlat_monitor,bench_ingress_gbps,256
xlat_monitor,bench_latency_cycles,14
xlat_monitor,bench_traffic_end_ns,11610.5
xlat_monitor,bench_traffic_start_ns,6970.5
xlat_monitor,cell_area_um2,7269.62
xlat_monitor,core_area_um2,35943.8
xlat_monitor,die_area_um2,37632.7
xlat_monitor,excepted_endpoints,330
xlat_monitor,exceptions,24
xlat_monitor,hold_slack_ns,0.007891
xlat_monitor,max_delays_ns,1
xlat_monitor,period_ns,1
xlat_monitor,power_mw,94.6933
xlat_monitor,setup_slack_ns,0.077994
xlat_monitor,synth_cells,36282
xlat_monitor,timed_endpoints,51028
xlat_monitor,wire_length_um,501377
