name,figure,value
monteria_eq,bench_burst_cycles,4236
monteria_eq,bench_burst_interval_cycles,3796
monteria_eq,bench_full_end_ns,208976
monteria_eq,bench_full_start_ns,66618
monteria_eq,bench_idle_end_ns,230716
monteria_eq,bench_idle_start_ns,210717
monteria_eq,cell_area_um2,1.47858e+06
monteria_eq,core_area_um2,3.17698e+06
monteria_eq,die_area_um2,3.25629e+06
monteria_eq,excepted_endpoints,21918
monteria_eq,exceptions,20
monteria_eq,hold_slack_ns,0.06128
monteria_eq,max_delays_ns,7.5
monteria_eq,period_ns,7.5
monteria_eq,power_mw,109.438
monteria_eq,setup_slack_ns,0.076994
monteria_eq,synth_cells,153177
monteria_eq,timed_endpoints,64016
monteria_eq,wire_length_um,4.32943e+06
monteria_eq-eco1,bench_burst_cycles,4236
monteria_eq-eco1,bench_burst_interval_cycles,3796
monteria_eq-eco1,bench_full_end_ns,208976
monteria_eq-eco1,bench_full_start_ns,66618
monteria_eq-eco1,bench_idle_end_ns,230716
monteria_eq-eco1,bench_idle_start_ns,210717
monteria_eq-eco1,cell_area_um2,1.44029e+06
monteria_eq-eco1,core_area_um2,3.17698e+06
monteria_eq-eco1,die_area_um2,3.25629e+06
monteria_eq-eco1,excepted_endpoints,21568
monteria_eq-eco1,exceptions,20
monteria_eq-eco1,hold_slack_ns,0.066378
monteria_eq-eco1,max_delays_ns,7.5
monteria_eq-eco1,period_ns,7.5
monteria_eq-eco1,power_mw,105.834
monteria_eq-eco1,setup_slack_ns,0.259262
monteria_eq-eco1,synth_cells,150450
monteria_eq-eco1,timed_endpoints,63206
monteria_eq-eco1,wire_length_um,4.21268e+06
