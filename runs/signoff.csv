name,figure,value
bouzouki,bench_decision_cycles,782
bouzouki,bench_final_cycles,862
bouzouki,cell_area_um2,16875.1
bouzouki,core_area_um2,74903.4
bouzouki,die_area_um2,77295.9
bouzouki,excepted_endpoints,322
bouzouki,exceptions,13
bouzouki,hold_slack_ns,0.004109
bouzouki,max_delays_ns,0.909
bouzouki,period_ns,0.909
bouzouki,power_mw,57.9952
bouzouki,setup_slack_ns,-0.037879
bouzouki,synth_cells,109476
bouzouki,timed_endpoints,63872
bouzouki,wire_length_um,1.3351e+06
