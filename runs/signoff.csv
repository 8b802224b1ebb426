name,figure,value
gadolinite,bench_accepted_pct,100
gadolinite,bench_cycles,172744
gadolinite,bench_traffic_end_ns,985903
gadolinite,bench_traffic_start_ns,515500
gadolinite,cell_area_um2,1.11879e+06
gadolinite,core_area_um2,6.75584e+06
gadolinite,die_area_um2,1.07584e+07
gadolinite,excepted_endpoints,2078
gadolinite,exceptions,28
gadolinite,hold_slack_ns,0.024281
gadolinite,max_delays_ns,18
gadolinite,multicycles,3
gadolinite,period_ns,9.523
gadolinite,power_mw,56.4095
gadolinite,setup_slack_ns,1.15442
gadolinite,synth_cells,53993
gadolinite,timed_endpoints,63260
gadolinite,wire_length_um,3.94568e+06
gadolinite_120,bench_accepted_pct,100
gadolinite_120,bench_cycles,187968
gadolinite_120,bench_traffic_end_ns,985903
gadolinite_120,bench_traffic_start_ns,515483
gadolinite_120,cell_area_um2,1.09632e+06
gadolinite_120,core_area_um2,6.75584e+06
gadolinite_120,die_area_um2,1.07584e+07
gadolinite_120,excepted_endpoints,2066
gadolinite_120,exceptions,28
gadolinite_120,hold_slack_ns,0.021696
gadolinite_120,max_delays_ns,18
gadolinite_120,multicycles,3
gadolinite_120,period_ns,8.333
gadolinite_120,power_mw,61.0324
gadolinite_120,setup_slack_ns,-0.113729
gadolinite_120,synth_cells,53567
gadolinite_120,timed_endpoints,63226
gadolinite_120,wire_length_um,3.90517e+06
