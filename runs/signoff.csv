name,figure,value
gce_engine,and_interval_by_units,40
gce_engine,and_latency_by_units,63
gce_engine,bench_and_interval_cycles,20
gce_engine,bench_and_latency_cycles,27
gce_engine,bench_label_interval_cycles,5
gce_engine,bench_round_units,2
gce_engine,bench_xor_dependent_cycles,1
gce_engine,cell_area_um2,8332.89
gce_engine,core_area_um2,37365.3
gce_engine,die_area_um2,39041.6
gce_engine,excepted_endpoints,20
gce_engine,exceptions,12
gce_engine,hold_slack_ns,0.010189
gce_engine,label_interval_by_units,10
gce_engine,max_delays_ns,5.9375
gce_engine,period_ns,0.9375
gce_engine,power_mw,70.2526
gce_engine,round_units_built,2
gce_engine,setup_slack_ns,0.022997
gce_engine,synth_cells,39882
gce_engine,timed_endpoints,57258
gce_engine,wire_length_um,582449
gce_engine_1200,and_gates_per_us,60.0024
gce_engine_1200,and_latency_by_units,63
gce_engine_1200,bench_and_interval_cycles,20
gce_engine_1200,bench_and_latency_cycles,27
gce_engine_1200,bench_label_interval_cycles,5
gce_engine_1200,bench_round_units,2
gce_engine_1200,bench_xor_dependent_cycles,1
gce_engine_1200,cell_area_um2,8493.37
gce_engine_1200,core_area_um2,37365.3
gce_engine_1200,die_area_um2,39041.6
gce_engine_1200,excepted_endpoints,20
gce_engine_1200,exceptions,12
gce_engine_1200,hold_slack_ns,0.009274
gce_engine_1200,labels_per_us,240.01
gce_engine_1200,max_delays_ns,5.8333
gce_engine_1200,period_ns,0.8333
gce_engine_1200,power_mw,76.1775
gce_engine_1200,round_units_built,2
gce_engine_1200,setup_slack_ns,0.003737
gce_engine_1200,synth_cells,40637
gce_engine_1200,timed_endpoints,57362
gce_engine_1200,wire_length_um,592013
gce_engine_1200_eco1,and_gates_per_us,60.0024
gce_engine_1200_eco1,and_latency_by_units,63
gce_engine_1200_eco1,bench_and_interval_cycles,20
gce_engine_1200_eco1,bench_and_latency_cycles,27
gce_engine_1200_eco1,bench_label_interval_cycles,5
gce_engine_1200_eco1,bench_round_units,2
gce_engine_1200_eco1,bench_xor_dependent_cycles,1
gce_engine_1200_eco1,cell_area_um2,8501.86
gce_engine_1200_eco1,core_area_um2,37365.3
gce_engine_1200_eco1,die_area_um2,39041.6
gce_engine_1200_eco1,excepted_endpoints,20
gce_engine_1200_eco1,exceptions,12
gce_engine_1200_eco1,hold_slack_ns,0.009274
gce_engine_1200_eco1,labels_per_us,240.01
gce_engine_1200_eco1,max_delays_ns,5.8333
gce_engine_1200_eco1,period_ns,0.8333
gce_engine_1200_eco1,power_mw,46.2138
gce_engine_1200_eco1,round_units_built,2
gce_engine_1200_eco1,setup_slack_ns,0.003865
gce_engine_1200_eco1,synth_cells,40558
gce_engine_1200_eco1,timed_endpoints,57384
gce_engine_1200_eco1,wire_length_um,592244
gce_engine_1200_eco2,and_gates_per_us,60.0024
gce_engine_1200_eco2,and_latency_by_units,63
gce_engine_1200_eco2,bench_and_interval_cycles,20
gce_engine_1200_eco2,bench_and_latency_cycles,27
gce_engine_1200_eco2,bench_label_interval_cycles,5
gce_engine_1200_eco2,bench_round_units,2
gce_engine_1200_eco2,bench_xor_dependent_cycles,1
gce_engine_1200_eco2,cell_area_um2,8639.26
gce_engine_1200_eco2,core_area_um2,37365.3
gce_engine_1200_eco2,die_area_um2,39041.6
gce_engine_1200_eco2,excepted_endpoints,20
gce_engine_1200_eco2,exceptions,12
gce_engine_1200_eco2,hold_slack_ns,0.009274
gce_engine_1200_eco2,labels_per_us,240.01
gce_engine_1200_eco2,max_delays_ns,5.8333
gce_engine_1200_eco2,period_ns,0.8333
gce_engine_1200_eco2,power_mw,46.4741
gce_engine_1200_eco2,round_units_built,2
gce_engine_1200_eco2,setup_slack_ns,0.004604
gce_engine_1200_eco2,synth_cells,40558
gce_engine_1200_eco2,timed_endpoints,57576
gce_engine_1200_eco2,wire_length_um,594801
gce_engine_1200_eco3,and_gates_per_us,60.0024
gce_engine_1200_eco3,and_latency_by_units,63
gce_engine_1200_eco3,bench_and_interval_cycles,20
gce_engine_1200_eco3,bench_and_latency_cycles,27
gce_engine_1200_eco3,bench_label_interval_cycles,5
gce_engine_1200_eco3,bench_round_units,2
gce_engine_1200_eco3,bench_xor_dependent_cycles,1
gce_engine_1200_eco3,cell_area_um2,8639.26
gce_engine_1200_eco3,core_area_um2,37365.3
gce_engine_1200_eco3,die_area_um2,39041.6
gce_engine_1200_eco3,excepted_endpoints,20
gce_engine_1200_eco3,exceptions,12
gce_engine_1200_eco3,hold_slack_ns,0.009274
gce_engine_1200_eco3,labels_per_us,240.01
gce_engine_1200_eco3,max_delays_ns,5.8333
gce_engine_1200_eco3,period_ns,0.8333
gce_engine_1200_eco3,power_mw,46.4774
gce_engine_1200_eco3,round_units_built,2
gce_engine_1200_eco3,setup_slack_ns,0.007006
gce_engine_1200_eco3,synth_cells,40693
gce_engine_1200_eco3,timed_endpoints,57592
gce_engine_1200_eco3,wire_length_um,596027
gce_engine_1200_rel25,and_gates_per_us,60.0024
gce_engine_1200_rel25,and_latency_by_units,63
gce_engine_1200_rel25,bench_and_interval_cycles,20
gce_engine_1200_rel25,bench_and_latency_cycles,27
gce_engine_1200_rel25,bench_label_interval_cycles,5
gce_engine_1200_rel25,bench_round_units,2
gce_engine_1200_rel25,bench_xor_dependent_cycles,1
gce_engine_1200_rel25,cell_area_um2,8601.31
gce_engine_1200_rel25,core_area_um2,37365.3
gce_engine_1200_rel25,die_area_um2,39041.6
gce_engine_1200_rel25,excepted_endpoints,20
gce_engine_1200_rel25,exceptions,12
gce_engine_1200_rel25,hold_slack_ns,0.009047
gce_engine_1200_rel25,labels_per_us,240.01
gce_engine_1200_rel25,max_delays_ns,5.8333
gce_engine_1200_rel25,period_ns,0.8333
gce_engine_1200_rel25,power_mw,46.3122
gce_engine_1200_rel25,round_units_built,2
gce_engine_1200_rel25,setup_slack_ns,0.004656
gce_engine_1200_rel25,synth_cells,40426
gce_engine_1200_rel25,timed_endpoints,57597
gce_engine_1200_rel25,wire_length_um,585484
gce_engine_eco1,and_interval_by_units,40
gce_engine_eco1,and_latency_by_units,63
gce_engine_eco1,bench_and_interval_cycles,20
gce_engine_eco1,bench_and_latency_cycles,27
gce_engine_eco1,bench_label_interval_cycles,5
gce_engine_eco1,bench_round_units,2
gce_engine_eco1,bench_xor_dependent_cycles,1
gce_engine_eco1,cell_area_um2,8366.85
gce_engine_eco1,core_area_um2,37365.3
gce_engine_eco1,die_area_um2,39041.6
gce_engine_eco1,excepted_endpoints,20
gce_engine_eco1,exceptions,12
gce_engine_eco1,hold_slack_ns,0.011001
gce_engine_eco1,label_interval_by_units,10
gce_engine_eco1,max_delays_ns,5.9375
gce_engine_eco1,period_ns,0.9375
gce_engine_eco1,power_mw,70.2944
gce_engine_eco1,round_units_built,2
gce_engine_eco1,setup_slack_ns,0.023636
gce_engine_eco1,synth_cells,40278
gce_engine_eco1,timed_endpoints,57362
gce_engine_eco1,wire_length_um,586877
gce_engine_rel12,and_interval_by_units,40
gce_engine_rel12,and_latency_by_units,63
gce_engine_rel12,bench_and_interval_cycles,20
gce_engine_rel12,bench_and_latency_cycles,27
gce_engine_rel12,bench_label_interval_cycles,5
gce_engine_rel12,bench_round_units,2
gce_engine_rel12,bench_xor_dependent_cycles,1
gce_engine_rel12,cell_area_um2,8412.63
gce_engine_rel12,core_area_um2,37365.3
gce_engine_rel12,die_area_um2,39041.6
gce_engine_rel12,excepted_endpoints,20
gce_engine_rel12,exceptions,12
gce_engine_rel12,hold_slack_ns,0.01238
gce_engine_rel12,label_interval_by_units,10
gce_engine_rel12,max_delays_ns,5.9375
gce_engine_rel12,period_ns,0.9375
gce_engine_rel12,power_mw,70.6145
gce_engine_rel12,round_units_built,2
gce_engine_rel12,setup_slack_ns,0.016628
gce_engine_rel12,synth_cells,40265
gce_engine_rel12,timed_endpoints,57366
gce_engine_rel12,wire_length_um,589161
