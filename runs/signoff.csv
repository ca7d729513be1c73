name,figure,value
alpm,bench_latency_cycles,14
alpm,bench_lookups_per_frame,124
alpm,cell_area_um2,1214.7
alpm,core_area_um2,126413
alpm,die_area_um2,127987
alpm,excepted_endpoints,360
alpm,exceptions,15
alpm,hold_slack_ns,0.00945
alpm,max_delays_ns,22.0445
alpm,period_ns,0.8889
alpm,power_mw,131.655
alpm,setup_slack_ns,0.067758
alpm,synth_cells,6436
alpm,timed_endpoints,11288
alpm,wire_length_um,186298
alpm_1250,bench_latency_cycles,14
alpm_1250,bench_lookups_per_frame,124
alpm_1250,cell_area_um2,1239.11
alpm_1250,core_area_um2,126413
alpm_1250,die_area_um2,127987
alpm_1250,excepted_endpoints,360
alpm_1250,exceptions,15
alpm_1250,hold_slack_ns,0.008687
alpm_1250,max_delays_ns,21.84
alpm_1250,period_ns,0.8
alpm_1250,power_mw,141.271
alpm_1250,setup_slack_ns,0.051063
alpm_1250,synth_cells,6185
alpm_1250,timed_endpoints,11288
alpm_1250,wire_length_um,186033
alpm_1250_eco,bench_commit_delay_base_cycles,32
alpm_1250_eco,bench_commit_delay_idle_cycles,8.3
alpm_1250_eco,bench_latency_cycles,14
alpm_1250_eco,bench_lookups_per_frame,124
alpm_1250_eco,bench_workload_end_ns,5186
alpm_1250_eco,cell_area_um2,1241.92
alpm_1250_eco,core_area_um2,126413
alpm_1250_eco,die_area_um2,127987
alpm_1250_eco,eco_cells,24
alpm_1250_eco,excepted_endpoints,364
alpm_1250_eco,exceptions,17
alpm_1250_eco,hold_slack_ns,0.008586
alpm_1250_eco,max_delays_ns,21.84
alpm_1250_eco,period_ns,0.8
alpm_1250_eco,power_mw,141.291
alpm_1250_eco,setup_slack_ns,0.051063
alpm_1250_eco,synth_cells,6238
alpm_1250_eco,timed_endpoints,11297
alpm_1250_eco,wire_length_um,186316
alpm_1250_eco_metal,bench_commit_delay_base_cycles,32
alpm_1250_eco_metal,bench_commit_delay_idle_cycles,8.3
alpm_1250_eco_metal,bench_latency_cycles,14
alpm_1250_eco_metal,bench_lookups_per_frame,124
alpm_1250_eco_metal,bench_workload_end_ns,5186
alpm_1250_eco_metal,cell_area_um2,1241.92
alpm_1250_eco_metal,core_area_um2,126413
alpm_1250_eco_metal,die_area_um2,127987
alpm_1250_eco_metal,eco_cells,0
alpm_1250_eco_metal,excepted_endpoints,364
alpm_1250_eco_metal,exceptions,17
alpm_1250_eco_metal,hold_slack_ns,0.008772
alpm_1250_eco_metal,max_delays_ns,21.84
alpm_1250_eco_metal,period_ns,0.8
alpm_1250_eco_metal,power_mw,141.293
alpm_1250_eco_metal,setup_slack_ns,0.051063
alpm_1250_eco_metal,synth_cells,6414
alpm_1250_eco_metal,timed_endpoints,11297
alpm_1250_eco_metal,wire_length_um,186915
alpm_1250_metal,bench_latency_cycles,14
alpm_1250_metal,bench_lookups_per_frame,124
alpm_1250_metal,cell_area_um2,1239.11
alpm_1250_metal,core_area_um2,126413
alpm_1250_metal,die_area_um2,127987
alpm_1250_metal,eco_cells,0
alpm_1250_metal,excepted_endpoints,360
alpm_1250_metal,exceptions,15
alpm_1250_metal,hold_slack_ns,0.008698
alpm_1250_metal,max_delays_ns,21.84
alpm_1250_metal,period_ns,0.8
alpm_1250_metal,power_mw,141.272
alpm_1250_metal,setup_slack_ns,0.051063
alpm_1250_metal,synth_cells,6404
alpm_1250_metal,timed_endpoints,11288
alpm_1250_metal,wire_length_um,186638
alpm_eco,bench_commit_delay_base_cycles,21.8
alpm_eco,bench_commit_delay_idle_cycles,7.4
alpm_eco,bench_latency_cycles,14
alpm_eco,bench_lookups_per_frame,124
alpm_eco,bench_workload_end_ns,5518
alpm_eco,cell_area_um2,1217.52
alpm_eco,core_area_um2,126413
alpm_eco,die_area_um2,127987
alpm_eco,eco_cells,24
alpm_eco,excepted_endpoints,364
alpm_eco,exceptions,17
alpm_eco,hold_slack_ns,0.009409
alpm_eco,max_delays_ns,22.0445
alpm_eco,period_ns,0.8889
alpm_eco,power_mw,131.671
alpm_eco,setup_slack_ns,0.067758
alpm_eco,synth_cells,6183
alpm_eco,timed_endpoints,11297
alpm_eco,wire_length_um,186576
alpm_eco_metal,bench_commit_delay_base_cycles,21.8
alpm_eco_metal,bench_commit_delay_idle_cycles,7.4
alpm_eco_metal,bench_latency_cycles,14
alpm_eco_metal,bench_lookups_per_frame,124
alpm_eco_metal,bench_workload_end_ns,5518
alpm_eco_metal,cell_area_um2,1217.52
alpm_eco_metal,core_area_um2,126413
alpm_eco_metal,die_area_um2,127987
alpm_eco_metal,eco_cells,0
alpm_eco_metal,excepted_endpoints,364
alpm_eco_metal,exceptions,17
alpm_eco_metal,hold_slack_ns,0.009659
alpm_eco_metal,max_delays_ns,22.0445
alpm_eco_metal,period_ns,0.8889
alpm_eco_metal,power_mw,131.673
alpm_eco_metal,setup_slack_ns,0.067758
alpm_eco_metal,synth_cells,6450
alpm_eco_metal,timed_endpoints,11297
alpm_eco_metal,wire_length_um,187151
alpm_metal,bench_latency_cycles,14
alpm_metal,bench_lookups_per_frame,124
alpm_metal,cell_area_um2,1214.7
alpm_metal,core_area_um2,126413
alpm_metal,die_area_um2,127987
alpm_metal,eco_cells,0
alpm_metal,excepted_endpoints,360
alpm_metal,exceptions,15
alpm_metal,hold_slack_ns,0.009623
alpm_metal,max_delays_ns,22.0445
alpm_metal,period_ns,0.8889
alpm_metal,power_mw,131.657
alpm_metal,setup_slack_ns,0.067759
alpm_metal,synth_cells,6437
alpm_metal,timed_endpoints,11288
alpm_metal,wire_length_um,186882
alpm_slice,bench_latency_cycles,14
alpm_slice,bench_lookups_per_frame,124
alpm_slice,cell_area_um2,2500.53
alpm_slice,core_area_um2,14474.6
alpm_slice,die_area_um2,15532.7
alpm_slice,excepted_endpoints,0
alpm_slice,exceptions,1
alpm_slice,hold_slack_ns,0.004741
alpm_slice,period_ns,0.8889
alpm_slice,power_mw,24.4969
alpm_slice,setup_slack_ns,0.033892
alpm_slice,synth_cells,12039
alpm_slice,timed_endpoints,19949
alpm_slice,wire_length_um,148074
alpm_slice_1250,bench_latency_cycles,14
alpm_slice_1250,bench_lookups_per_frame,124
alpm_slice_1250,cell_area_um2,2488.97
alpm_slice_1250,core_area_um2,14474.6
alpm_slice_1250,die_area_um2,15532.7
alpm_slice_1250,excepted_endpoints,0
alpm_slice_1250,exceptions,1
alpm_slice_1250,hold_slack_ns,0.009412
alpm_slice_1250,period_ns,0.8
alpm_slice_1250,power_mw,26.2527
alpm_slice_1250,setup_slack_ns,0.032384
alpm_slice_1250,synth_cells,12025
alpm_slice_1250,timed_endpoints,19949
alpm_slice_1250,wire_length_um,156113
