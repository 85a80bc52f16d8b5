name,figure,value
bonnethead_par,bench_symbol_cycles,210568
bonnethead_par,cell_area_um2,948675
bonnethead_par,core_area_um2,8.61081e+06
bonnethead_par,die_area_um2,8.75868e+06
bonnethead_par,excepted_endpoints,328
bonnethead_par,exceptions,15
bonnethead_par,hold_slack_ns,0.101176
bonnethead_par,max_delays_ns,29.3316
bonnethead_par,period_ns,9.3316
bonnethead_par,power_mw,300.557
bonnethead_par,setup_slack_ns,0.412365
bonnethead_par,synth_cells,83124
bonnethead_par,timed_endpoints,44902
bonnethead_par,wire_length_um,5.563e+06
