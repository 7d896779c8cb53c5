name,figure,value
latency_monitor-base,bench_cycles,4493
latency_monitor-base,bench_event_to_sample_cycles,15
latency_monitor-base,bench_events_per_kcycle,1000
latency_monitor-base,cell_area_um2,4509.46
latency_monitor-base,core_area_um2,46242
latency_monitor-base,die_area_um2,47272.9
latency_monitor-base,excepted_endpoints,8
latency_monitor-base,exceptions,6
latency_monitor-base,hold_slack_ns,0.013226
latency_monitor-base,max_delays_ns,0.5
latency_monitor-base,period_ns,0.943
latency_monitor-base,power_mw,211.31
latency_monitor-base,setup_slack_ns,0.010424
latency_monitor-base,synth_cells,30489
latency_monitor-base,timed_endpoints,21970
latency_monitor-base,wire_length_um,261494
latency_monitor-eco-base,bench_cycles,4493
latency_monitor-eco-base,bench_event_to_sample_cycles,15
latency_monitor-eco-base,bench_events_per_kcycle,1000
latency_monitor-eco-base,cell_area_um2,3302.57
latency_monitor-eco-base,core_area_um2,46212.5
latency_monitor-eco-base,die_area_um2,47242.9
latency_monitor-eco-base,excepted_endpoints,8
latency_monitor-eco-base,exceptions,6
latency_monitor-eco-base,hold_slack_ns,0.008835
latency_monitor-eco-base,max_delays_ns,0.5
latency_monitor-eco-base,period_ns,0.943
latency_monitor-eco-base,power_mw,211.077
latency_monitor-eco-base,setup_slack_ns,0.010025
latency_monitor-eco-base,synth_cells,21670
latency_monitor-eco-base,timed_endpoints,15660
latency_monitor-eco-base,wire_length_um,222281
latency_monitor-eco-north,bench_cycles,4493
latency_monitor-eco-north,bench_event_to_sample_cycles,15
latency_monitor-eco-north,bench_events_per_kcycle,1000
latency_monitor-eco-north,cell_area_um2,3285.98
latency_monitor-eco-north,core_area_um2,42376.7
latency_monitor-eco-north,die_area_um2,43382.6
latency_monitor-eco-north,excepted_endpoints,8
latency_monitor-eco-north,exceptions,6
latency_monitor-eco-north,hold_slack_ns,0.01087
latency_monitor-eco-north,max_delays_ns,0.5
latency_monitor-eco-north,period_ns,0.943
latency_monitor-eco-north,power_mw,212.539
latency_monitor-eco-north,setup_slack_ns,0.024086
latency_monitor-eco-north,synth_cells,21670
latency_monitor-eco-north,timed_endpoints,15660
latency_monitor-eco-north,wire_length_um,210828
latency_monitor-north,bench_cycles,4493
latency_monitor-north,bench_event_to_sample_cycles,15
latency_monitor-north,bench_events_per_kcycle,1000
latency_monitor-north,cell_area_um2,4643.32
latency_monitor-north,core_area_um2,42403.8
latency_monitor-north,die_area_um2,43410.1
latency_monitor-north,excepted_endpoints,8
latency_monitor-north,exceptions,6
latency_monitor-north,hold_slack_ns,0.011075
latency_monitor-north,max_delays_ns,0.5
latency_monitor-north,period_ns,0.943
latency_monitor-north,power_mw,213.747
latency_monitor-north,setup_slack_ns,0.006935
latency_monitor-north,synth_cells,30489
latency_monitor-north,timed_endpoints,21970
latency_monitor-north,wire_length_um,291614
table_stage,bench_cycles,4493
table_stage,bench_event_to_sample_cycles,15
table_stage,bench_events_per_kcycle,1000
table_stage,cell_area_um2,2081.63
table_stage,core_area_um2,5850.18
table_stage,die_area_um2,6192.58
table_stage,excepted_endpoints,0
table_stage,exceptions,2
table_stage,hold_slack_ns,0.011243
table_stage,period_ns,0.943
table_stage,power_mw,39.9023
table_stage,setup_slack_ns,0.011677
table_stage,synth_cells,13892
table_stage,timed_endpoints,9802
table_stage,wire_length_um,86896.4
