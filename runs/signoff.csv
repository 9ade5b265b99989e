name,figure,value
cpri_dfr,bench_read_latency_cycles,8
cpri_dfr,bench_samples_per_kcycle,2000
cpri_dfr,bench_workload_end_ns,371096
cpri_dfr,bench_workload_start_ns,125301
cpri_dfr,cell_area_um2,740262
cpri_dfr,core_area_um2,3.75049e+06
cpri_dfr,die_area_um2,3.87367e+06
cpri_dfr,die_aspect,1.5
cpri_dfr,excepted_endpoints,7370
cpri_dfr,exceptions,16
cpri_dfr,hold_slack_ns,0.100585
cpri_dfr,max_delays_ns,8
cpri_dfr,period_ns,8.138
cpri_dfr,power_mw,52.5406
cpri_dfr,read_latency_spread,0
cpri_dfr,setup_slack_ns,0.482003
cpri_dfr,synth_cells,32329
cpri_dfr,timed_endpoints,34504
cpri_dfr,wire_length_um,2.96654e+06
cpri_dfr_eco1,bench_read_latency_cycles,8
cpri_dfr_eco1,bench_samples_per_kcycle,2000
cpri_dfr_eco1,bench_workload_end_ns,371096
cpri_dfr_eco1,bench_workload_start_ns,125301
cpri_dfr_eco1,cell_area_um2,743184
cpri_dfr_eco1,core_area_um2,3.75049e+06
cpri_dfr_eco1,die_area_um2,3.87367e+06
cpri_dfr_eco1,die_aspect,1.5
cpri_dfr_eco1,excepted_endpoints,7622
cpri_dfr_eco1,exceptions,16
cpri_dfr_eco1,hold_slack_ns,0.098334
cpri_dfr_eco1,max_delays_ns,8
cpri_dfr_eco1,period_ns,8.138
cpri_dfr_eco1,power_mw,52.6226
cpri_dfr_eco1,read_latency_spread,0
cpri_dfr_eco1,setup_slack_ns,0.48218
cpri_dfr_eco1,synth_cells,32556
cpri_dfr_eco1,timed_endpoints,34516
cpri_dfr_eco1,wire_length_um,3.06047e+06
cpri_dfr_eco2,bench_read_latency_cycles,8
cpri_dfr_eco2,bench_samples_per_kcycle,2000
cpri_dfr_eco2,bench_workload_end_ns,371096
cpri_dfr_eco2,bench_workload_start_ns,125301
cpri_dfr_eco2,cell_area_um2,757933
cpri_dfr_eco2,core_area_um2,3.75049e+06
cpri_dfr_eco2,die_area_um2,3.87367e+06
cpri_dfr_eco2,die_aspect,1.5
cpri_dfr_eco2,excepted_endpoints,7622
cpri_dfr_eco2,exceptions,16
cpri_dfr_eco2,hold_slack_ns,0.099316
cpri_dfr_eco2,max_delays_ns,8
cpri_dfr_eco2,period_ns,8.138
cpri_dfr_eco2,power_mw,52.6359
cpri_dfr_eco2,read_latency_spread,0
cpri_dfr_eco2,setup_slack_ns,0.482114
cpri_dfr_eco2,synth_cells,33939
cpri_dfr_eco2,timed_endpoints,34516
cpri_dfr_eco2,wire_length_um,3.08449e+06
cpri_dfr_eco3,bench_read_latency_cycles,8
cpri_dfr_eco3,bench_samples_per_kcycle,2000
cpri_dfr_eco3,bench_workload_end_ns,371096
cpri_dfr_eco3,bench_workload_start_ns,125301
cpri_dfr_eco3,cell_area_um2,757933
cpri_dfr_eco3,core_area_um2,3.75049e+06
cpri_dfr_eco3,die_area_um2,3.87367e+06
cpri_dfr_eco3,die_aspect,1.5
cpri_dfr_eco3,excepted_endpoints,7622
cpri_dfr_eco3,exceptions,16
cpri_dfr_eco3,hold_slack_ns,0.099316
cpri_dfr_eco3,max_delays_ns,8
cpri_dfr_eco3,period_ns,8.138
cpri_dfr_eco3,power_mw,52.6359
cpri_dfr_eco3,read_latency_spread,0
cpri_dfr_eco3,setup_slack_ns,0.482114
cpri_dfr_eco3,synth_cells,32777
cpri_dfr_eco3,timed_endpoints,34516
cpri_dfr_eco3,wire_length_um,3.08449e+06
cpri_dfr_eco4,bench_read_latency_cycles,8
cpri_dfr_eco4,bench_samples_per_kcycle,2000
cpri_dfr_eco4,bench_workload_end_ns,371096
cpri_dfr_eco4,bench_workload_start_ns,125301
cpri_dfr_eco4,cell_area_um2,757933
cpri_dfr_eco4,core_area_um2,3.75049e+06
cpri_dfr_eco4,die_area_um2,3.87367e+06
cpri_dfr_eco4,die_aspect,1.5
cpri_dfr_eco4,excepted_endpoints,7634
cpri_dfr_eco4,exceptions,16
cpri_dfr_eco4,hold_slack_ns,0.098952
cpri_dfr_eco4,max_delays_ns,8
cpri_dfr_eco4,period_ns,8.138
cpri_dfr_eco4,power_mw,52.6596
cpri_dfr_eco4,read_latency_spread,0
cpri_dfr_eco4,setup_slack_ns,0.482115
cpri_dfr_eco4,synth_cells,32572
cpri_dfr_eco4,timed_endpoints,34522
cpri_dfr_eco4,wire_length_um,3.08879e+06
cpri_dfr_final,bench_read_latency_cycles,10
cpri_dfr_final,bench_samples_per_kcycle,2000
cpri_dfr_final,bench_workload_end_ns,371096
cpri_dfr_final,bench_workload_start_ns,125318
cpri_dfr_final,cell_area_um2,794918
cpri_dfr_final,core_area_um2,3.75049e+06
cpri_dfr_final,die_area_um2,3.87367e+06
cpri_dfr_final,die_aspect,1.5
cpri_dfr_final,excepted_endpoints,7894
cpri_dfr_final,exceptions,16
cpri_dfr_final,hold_slack_ns,0.099901
cpri_dfr_final,max_delays_ns,8
cpri_dfr_final,period_ns,8.138
cpri_dfr_final,power_mw,55.3233
cpri_dfr_final,read_latency_spread,0
cpri_dfr_final,setup_slack_ns,0.688176
cpri_dfr_final,synth_cells,35273
cpri_dfr_final,timed_endpoints,36220
cpri_dfr_final,wire_length_um,3.19955e+06
cpri_dfr_final_eco1,bench_read_latency_cycles,10
cpri_dfr_final_eco1,bench_samples_per_kcycle,2000
cpri_dfr_final_eco1,bench_workload_end_ns,371096
cpri_dfr_final_eco1,bench_workload_start_ns,125318
cpri_dfr_final_eco1,cell_area_um2,799637
cpri_dfr_final_eco1,core_area_um2,3.75049e+06
cpri_dfr_final_eco1,die_area_um2,3.87367e+06
cpri_dfr_final_eco1,die_aspect,1.5
cpri_dfr_final_eco1,excepted_endpoints,8434
cpri_dfr_final_eco1,exceptions,16
cpri_dfr_final_eco1,hold_slack_ns,0.101446
cpri_dfr_final_eco1,max_delays_ns,8
cpri_dfr_final_eco1,period_ns,8.138
cpri_dfr_final_eco1,power_mw,55.401
cpri_dfr_final_eco1,read_latency_spread,0
cpri_dfr_final_eco1,setup_slack_ns,0.686801
cpri_dfr_final_eco1,synth_cells,35627
cpri_dfr_final_eco1,timed_endpoints,36232
cpri_dfr_final_eco1,wire_length_um,3.30575e+06
cpri_dfr_final_eco2,bench_read_latency_cycles,10
cpri_dfr_final_eco2,bench_samples_per_kcycle,2000
cpri_dfr_final_eco2,bench_workload_end_ns,371096
cpri_dfr_final_eco2,bench_workload_start_ns,125318
cpri_dfr_final_eco2,cell_area_um2,814653
cpri_dfr_final_eco2,core_area_um2,3.75049e+06
cpri_dfr_final_eco2,die_area_um2,3.87367e+06
cpri_dfr_final_eco2,die_aspect,1.5
cpri_dfr_final_eco2,excepted_endpoints,8434
cpri_dfr_final_eco2,exceptions,16
cpri_dfr_final_eco2,hold_slack_ns,0.101453
cpri_dfr_final_eco2,max_delays_ns,8
cpri_dfr_final_eco2,period_ns,8.138
cpri_dfr_final_eco2,power_mw,55.4173
cpri_dfr_final_eco2,read_latency_spread,0
cpri_dfr_final_eco2,setup_slack_ns,0.686811
cpri_dfr_final_eco2,synth_cells,35599
cpri_dfr_final_eco2,timed_endpoints,36232
cpri_dfr_final_eco2,wire_length_um,3.33322e+06
cpri_dfr_final_eco3,bench_read_latency_cycles,10
cpri_dfr_final_eco3,bench_samples_per_kcycle,2000
cpri_dfr_final_eco3,bench_workload_end_ns,371096
cpri_dfr_final_eco3,bench_workload_start_ns,125318
cpri_dfr_final_eco3,cell_area_um2,814653
cpri_dfr_final_eco3,core_area_um2,3.75049e+06
cpri_dfr_final_eco3,die_area_um2,3.87367e+06
cpri_dfr_final_eco3,die_aspect,1.5
cpri_dfr_final_eco3,excepted_endpoints,8434
cpri_dfr_final_eco3,exceptions,16
cpri_dfr_final_eco3,hold_slack_ns,0.101453
cpri_dfr_final_eco3,max_delays_ns,8
cpri_dfr_final_eco3,period_ns,8.138
cpri_dfr_final_eco3,power_mw,55.4173
cpri_dfr_final_eco3,read_latency_spread,0
cpri_dfr_final_eco3,setup_slack_ns,0.686811
cpri_dfr_final_eco3,synth_cells,35730
cpri_dfr_final_eco3,timed_endpoints,36232
cpri_dfr_final_eco3,wire_length_um,3.33322e+06
cpri_dfr_final_eco4,bench_read_latency_cycles,10
cpri_dfr_final_eco4,bench_samples_per_kcycle,2000
cpri_dfr_final_eco4,bench_workload_end_ns,371096
cpri_dfr_final_eco4,bench_workload_start_ns,125318
cpri_dfr_final_eco4,cell_area_um2,814653
cpri_dfr_final_eco4,core_area_um2,3.75049e+06
cpri_dfr_final_eco4,die_area_um2,3.87367e+06
cpri_dfr_final_eco4,die_aspect,1.5
cpri_dfr_final_eco4,excepted_endpoints,8446
cpri_dfr_final_eco4,exceptions,16
cpri_dfr_final_eco4,hold_slack_ns,0.101451
cpri_dfr_final_eco4,max_delays_ns,8
cpri_dfr_final_eco4,period_ns,8.138
cpri_dfr_final_eco4,power_mw,55.4334
cpri_dfr_final_eco4,read_latency_spread,0
cpri_dfr_final_eco4,setup_slack_ns,0.686811
cpri_dfr_final_eco4,synth_cells,35645
cpri_dfr_final_eco4,timed_endpoints,36238
cpri_dfr_final_eco4,wire_length_um,3.33806e+06
cpri_dfr_final_lr,bench_read_latency_cycles,10
cpri_dfr_final_lr,bench_samples_per_kcycle,2000
cpri_dfr_final_lr,bench_workload_end_ns,387762
cpri_dfr_final_lr,bench_workload_start_ns,141984
cpri_dfr_final_lr,cell_area_um2,811988
cpri_dfr_final_lr,core_area_um2,5.47303e+06
cpri_dfr_final_lr,die_area_um2,5.62214e+06
cpri_dfr_final_lr,die_aspect,1.5
cpri_dfr_final_lr,excepted_endpoints,9228
cpri_dfr_final_lr,exceptions,18
cpri_dfr_final_lr,hold_slack_ns,0.09588
cpri_dfr_final_lr,max_delays_ns,8
cpri_dfr_final_lr,multicycles,3
cpri_dfr_final_lr,period_ns,8.138
cpri_dfr_final_lr,power_mw,54.4445
cpri_dfr_final_lr,read_latency_spread,0
cpri_dfr_final_lr,setup_slack_ns,0.502546
cpri_dfr_final_lr,synth_cells,35636
cpri_dfr_final_lr,timed_endpoints,35606
cpri_dfr_final_lr,wire_length_um,3.26842e+06
cpri_dfr_lr,bench_read_latency_cycles,8
cpri_dfr_lr,bench_samples_per_kcycle,2000
cpri_dfr_lr,bench_workload_end_ns,387762
cpri_dfr_lr,bench_workload_start_ns,141968
cpri_dfr_lr,cell_area_um2,746128
cpri_dfr_lr,core_area_um2,5.47303e+06
cpri_dfr_lr,die_area_um2,5.62214e+06
cpri_dfr_lr,die_aspect,1.5
cpri_dfr_lr,excepted_endpoints,8416
cpri_dfr_lr,exceptions,18
cpri_dfr_lr,hold_slack_ns,0.086068
cpri_dfr_lr,max_delays_ns,8
cpri_dfr_lr,multicycles,3
cpri_dfr_lr,period_ns,8.138
cpri_dfr_lr,power_mw,51.8162
cpri_dfr_lr,read_latency_spread,0
cpri_dfr_lr,setup_slack_ns,0.094516
cpri_dfr_lr,synth_cells,33814
cpri_dfr_lr,timed_endpoints,33890
cpri_dfr_lr,wire_length_um,3.23533e+06
