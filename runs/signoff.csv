name,figure,value
gadolinite,bench_accepted_pct,100
gadolinite,bench_cycles,172744
gadolinite,bench_traffic_end_ns,985903
gadolinite,bench_traffic_start_ns,515500
gadolinite,cell_area_um2,1.06117e+06
gadolinite,core_area_um2,6.75584e+06
gadolinite,die_area_um2,1.07584e+07
gadolinite,excepted_endpoints,2050
gadolinite,exceptions,28
gadolinite,hold_slack_ns,0.023524
gadolinite,max_delays_ns,19.5
gadolinite,multicycles,3
gadolinite,period_ns,9.523
gadolinite,power_mw,56.0598
gadolinite,setup_slack_ns,0.459658
gadolinite,synth_cells,50583
gadolinite,timed_endpoints,62074
gadolinite,wire_length_um,3.69563e+06
