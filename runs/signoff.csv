name,figure,value
are_lane,bench_credit_latency_cycles,4
are_lane,bench_cycles,4834
are_lane,bench_ingress_gbps,435.4
are_lane,bench_ingress_window_end_ns,3339.3
are_lane,bench_ingress_window_start_ns,932
are_lane,bench_result_latency_cycles,8
are_lane,cell_area_um2,6104.03
are_lane,core_area_um2,11328.5
are_lane,die_area_um2,11802.4
are_lane,excepted_endpoints,0
are_lane,exceptions,2
are_lane,hold_slack_ns,0.005827
are_lane,period_ns,1.176
are_lane,power_mw,38.1802
are_lane,setup_slack_ns,0.007601
are_lane,synth_cells,39939
are_lane,timed_endpoints,12438
are_lane,wire_length_um,267513
are_top,bench_credit_latency_cycles,4
are_top,bench_cycles,4834
are_top,bench_ingress_gbps,435.4
are_top,bench_ingress_window_end_ns,3339.3
are_top,bench_ingress_window_start_ns,932
are_top,bench_result_latency_cycles,8
are_top,cell_area_um2,3871.6
are_top,core_area_um2,76964.1
are_top,die_area_um2,78240.3
are_top,excepted_endpoints,732
are_top,exceptions,10
are_top,hold_slack_ns,0.009913
are_top,max_delays_ns,11.176
are_top,period_ns,1.176
are_top,power_mw,179.894
are_top,setup_slack_ns,0.000692
are_top,synth_cells,13207
are_top,timed_endpoints,21434
are_top,wire_length_um,333321
are_tracker,bench_credit_latency_cycles,4
are_tracker,bench_cycles,4834
are_tracker,bench_ingress_gbps,435.4
are_tracker,bench_ingress_window_end_ns,3339.3
are_tracker,bench_ingress_window_start_ns,932
are_tracker,bench_result_latency_cycles,8
are_tracker,cell_area_um2,3115.89
are_tracker,core_area_um2,5539.82
are_tracker,die_area_um2,5869.91
are_tracker,excepted_endpoints,0
are_tracker,exceptions,2
are_tracker,hold_slack_ns,0.012015
are_tracker,period_ns,1.176
are_tracker,power_mw,17.2952
are_tracker,setup_slack_ns,0.003582
are_tracker,synth_cells,19016
are_tracker,timed_endpoints,11722
are_tracker,wire_length_um,110521
