name,figure,value
gadolinite,bench_accepted_pct,100
gadolinite,bench_cycles,172711
gadolinite,bench_traffic_end_ns,985603
gadolinite,bench_traffic_start_ns,515195
gadolinite,cell_area_um2,1.06215e+06
gadolinite,core_area_um2,6.75584e+06
gadolinite,die_area_um2,1.07584e+07
gadolinite,excepted_endpoints,2054
gadolinite,exceptions,28
gadolinite,hold_slack_ns,0.02348
gadolinite,max_delays_ns,19.5
gadolinite,multicycles,3
gadolinite,period_ns,9.523
gadolinite,power_mw,55.8961
gadolinite,setup_slack_ns,0.41251
gadolinite,synth_cells,50913
gadolinite,timed_endpoints,62078
gadolinite,wire_length_um,3.72114e+06
