name,figure,value
bonnethead_par,bench_symbol_cycles,210568
bonnethead_par,cell_area_um2,990172
bonnethead_par,core_area_um2,8.26863e+06
bonnethead_par,die_area_um2,8.41354e+06
bonnethead_par,excepted_endpoints,328
bonnethead_par,exceptions,15
bonnethead_par,hold_slack_ns,0.099242
bonnethead_par,max_delays_ns,29.3316
bonnethead_par,period_ns,9.3316
bonnethead_par,power_mw,271.767
bonnethead_par,setup_slack_ns,0.439666
bonnethead_par,synth_cells,84461
bonnethead_par,timed_endpoints,45148
bonnethead_par,wire_length_um,5.74256e+06
bonnethead_par_eco,bench_symbol_cycles,210568
bonnethead_par_eco,cell_area_um2,991560
bonnethead_par_eco,core_area_um2,8.26863e+06
bonnethead_par_eco,die_area_um2,8.41354e+06
bonnethead_par_eco,eco_changed_cells_pct,0.266093
bonnethead_par_eco,excepted_endpoints,328
bonnethead_par_eco,exceptions,15
bonnethead_par_eco,hold_slack_ns,0.101819
bonnethead_par_eco,max_delays_ns,29.3316
bonnethead_par_eco,period_ns,9.3316
bonnethead_par_eco,power_mw,271.782
bonnethead_par_eco,setup_slack_ns,0.439948
bonnethead_par_eco,synth_cells,84461
bonnethead_par_eco,timed_endpoints,45148
bonnethead_par_eco,wire_length_um,5.77969e+06
bonnethead_par_metal,bench_symbol_cycles,210568
bonnethead_par_metal,cell_area_um2,991560
bonnethead_par_metal,core_area_um2,8.26863e+06
bonnethead_par_metal,die_area_um2,8.41354e+06
bonnethead_par_metal,excepted_endpoints,328
bonnethead_par_metal,exceptions,15
bonnethead_par_metal,hold_slack_ns,0.101819
bonnethead_par_metal,max_delays_ns,29.3316
bonnethead_par_metal,period_ns,9.3316
bonnethead_par_metal,power_mw,271.818
bonnethead_par_metal,setup_slack_ns,0.439624
bonnethead_par_metal,synth_cells,84288
bonnethead_par_metal,timed_endpoints,45154
bonnethead_par_metal,wire_length_um,5.78425e+06
