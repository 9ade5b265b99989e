name,figure,value
cpri_dfr,bench_read_latency_cycles,8
cpri_dfr,bench_samples_per_kcycle,2000
cpri_dfr,bench_workload_end_ns,371096
cpri_dfr,bench_workload_start_ns,125301
cpri_dfr,cell_area_um2,720462
cpri_dfr,core_area_um2,3.69947e+06
cpri_dfr,die_area_um2,3.82082e+06
cpri_dfr,excepted_endpoints,7046
cpri_dfr,exceptions,16
cpri_dfr,hold_slack_ns,0.083784
cpri_dfr,max_delays_ns,8
cpri_dfr,period_ns,8.138
cpri_dfr,power_mw,51.2549
cpri_dfr,read_latency_spread,0
cpri_dfr,setup_slack_ns,0.65111
cpri_dfr,synth_cells,30181
cpri_dfr,timed_endpoints,32980
cpri_dfr,wire_length_um,2.81454e+06
cpri_dfr_final,bench_read_latency_cycles,10
cpri_dfr_final,bench_samples_per_kcycle,2000
cpri_dfr_final,bench_workload_end_ns,371096
cpri_dfr_final,bench_workload_start_ns,125318
cpri_dfr_final,cell_area_um2,771361
cpri_dfr_final,core_area_um2,3.69947e+06
cpri_dfr_final,die_area_um2,3.82082e+06
cpri_dfr_final,excepted_endpoints,7570
cpri_dfr_final,exceptions,16
cpri_dfr_final,hold_slack_ns,0.082032
cpri_dfr_final,max_delays_ns,8
cpri_dfr_final,period_ns,8.138
cpri_dfr_final,power_mw,53.3852
cpri_dfr_final,read_latency_spread,0
cpri_dfr_final,setup_slack_ns,0.590455
cpri_dfr_final,synth_cells,33047
cpri_dfr_final,timed_endpoints,34696
cpri_dfr_final,wire_length_um,3.00111e+06
