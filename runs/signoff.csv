name,figure,value
flow_classifier,bench_tree_depth,16
flow_classifier,bench_trigger_latency_cycles,33
flow_classifier,bench_verdicts_per_1000_cycles,500
flow_classifier,cell_area_um2,1974.93
flow_classifier,core_area_um2,118853
flow_classifier,die_area_um2,119012
flow_classifier,excepted_endpoints,1512
flow_classifier,exceptions,28
flow_classifier,hold_slack_ns,0.004233
flow_classifier,latency_bound_slack_cycles,1
flow_classifier,max_delays_ns,11
flow_classifier,period_ns,1
flow_classifier,power_mw,212.628
flow_classifier,setup_slack_ns,0.018861
flow_classifier,synth_cells,9999
flow_classifier,timed_endpoints,12414
flow_classifier,wire_length_um,158450
flow_classifier_base_eco,bench_tree_depth,16
flow_classifier_base_eco,bench_trigger_latency_cycles,33
flow_classifier_base_eco,bench_verdicts_per_1000_cycles,500
flow_classifier_base_eco,cell_area_um2,1971.93
flow_classifier_base_eco,core_area_um2,118853
flow_classifier_base_eco,die_area_um2,119012
flow_classifier_base_eco,excepted_endpoints,1512
flow_classifier_base_eco,exceptions,28
flow_classifier_base_eco,hold_slack_ns,0.004384
flow_classifier_base_eco,latency_bound_slack_cycles,1
flow_classifier_base_eco,max_delays_ns,11
flow_classifier_base_eco,period_ns,1
flow_classifier_base_eco,power_mw,212.625
flow_classifier_base_eco,setup_slack_ns,0.022749
flow_classifier_base_eco,synth_cells,9929
flow_classifier_base_eco,timed_endpoints,12414
flow_classifier_base_eco,wire_length_um,159833
flow_classifier_final,bench_changed_verdicts,0
flow_classifier_final,bench_double_burst_triggers,80
flow_classifier_final,bench_double_burst_uncorrectable,80
flow_classifier_final,bench_double_burst_unknown,80
flow_classifier_final,bench_node_case_corrected_vectors,136
flow_classifier_final,bench_node_case_misses,0
flow_classifier_final,bench_node_corrected_vectors,80
flow_classifier_final,bench_node_double_cases,71
flow_classifier_final,bench_node_rewritten_vectors,0
flow_classifier_final,bench_node_separating_cases,52
flow_classifier_final,bench_node_single_cases,68
flow_classifier_final,bench_node_uncorrectable_vectors,142
flow_classifier_final,bench_tree_depth,16
flow_classifier_final,bench_trigger_latency_cycles,33
flow_classifier_final,bench_unknown_verdicts,0
flow_classifier_final,bench_verdicts_per_1000_cycles,500
flow_classifier_final,bench_workload_triggers,80
flow_classifier_final,cell_area_um2,2007.96
flow_classifier_final,core_area_um2,118853
flow_classifier_final,die_area_um2,119012
flow_classifier_final,double_burst_missed,0
flow_classifier_final,double_burst_uncounted,0
flow_classifier_final,excepted_endpoints,1512
flow_classifier_final,exceptions,28
flow_classifier_final,hold_slack_ns,0.004261
flow_classifier_final,latency_bound_slack_cycles,1
flow_classifier_final,max_delays_ns,11
flow_classifier_final,period_ns,1
flow_classifier_final,power_mw,221.288
flow_classifier_final,setup_slack_ns,0.01861
flow_classifier_final,synth_cells,9976
flow_classifier_final,timed_endpoints,12414
flow_classifier_final,wire_length_um,158706
tree_engine,bench_tree_depth,16
tree_engine,bench_trigger_latency_cycles,33
tree_engine,bench_verdicts_per_1000_cycles,500
tree_engine,cell_area_um2,2723
tree_engine,core_area_um2,16460.1
tree_engine,die_area_um2,16558.4
tree_engine,excepted_endpoints,948
tree_engine,exceptions,20
tree_engine,hold_slack_ns,0.006063
tree_engine,max_delays_ns,1
tree_engine,period_ns,1
tree_engine,power_mw,49.7525
tree_engine,setup_slack_ns,0.012089
tree_engine,synth_cells,17245
tree_engine,timed_endpoints,15054
tree_engine,wire_length_um,103646
tree_engine_final,bench_changed_verdicts,0
tree_engine_final,bench_double_burst_triggers,80
tree_engine_final,bench_double_burst_uncorrectable,80
tree_engine_final,bench_double_burst_unknown,80
tree_engine_final,bench_node_case_corrected_vectors,136
tree_engine_final,bench_node_case_misses,0
tree_engine_final,bench_node_corrected_vectors,80
tree_engine_final,bench_node_double_cases,71
tree_engine_final,bench_node_rewritten_vectors,0
tree_engine_final,bench_node_separating_cases,52
tree_engine_final,bench_node_single_cases,68
tree_engine_final,bench_node_uncorrectable_vectors,142
tree_engine_final,bench_tree_depth,16
tree_engine_final,bench_trigger_latency_cycles,33
tree_engine_final,bench_unknown_verdicts,0
tree_engine_final,bench_verdicts_per_1000_cycles,500
tree_engine_final,bench_workload_triggers,80
tree_engine_final,cell_area_um2,3116.62
tree_engine_final,core_area_um2,16460.1
tree_engine_final,die_area_um2,16558.4
tree_engine_final,excepted_endpoints,1016
tree_engine_final,exceptions,20
tree_engine_final,hold_slack_ns,0.006258
tree_engine_final,max_delays_ns,1
tree_engine_final,period_ns,1
tree_engine_final,power_mw,51.9102
tree_engine_final,setup_slack_ns,0.047794
tree_engine_final,synth_cells,19754
tree_engine_final,timed_endpoints,15188
tree_engine_final,wire_length_um,112845
