name,figure,value
gadolinite,bench_accepted_pct,100
gadolinite,bench_cycles,172711
gadolinite,bench_traffic_end_ns,985603
gadolinite,bench_traffic_start_ns,515195
gadolinite,cell_area_um2,1.0605e+06
gadolinite,core_area_um2,6.75584e+06
gadolinite,die_area_um2,1.07584e+07
gadolinite,excepted_endpoints,2024
gadolinite,exceptions,27
gadolinite,hold_slack_ns,0.021628
gadolinite,max_delays_ns,19.5
gadolinite,multicycles,3
gadolinite,period_ns,9.523
gadolinite,power_mw,74.8796
gadolinite,setup_slack_ns,0.483457
gadolinite,synth_cells,52193
gadolinite,timed_endpoints,61569
gadolinite,wire_length_um,3.60601e+06
