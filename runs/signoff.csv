name,figure,value
orangite_mud,bench_frame_cycles,43967
orangite_mud,bench_search_cycles,2076
orangite_mud,cell_area_um2,1.02814e+06
orangite_mud,core_area_um2,3.73655e+06
orangite_mud,die_area_um2,3.83971e+06
orangite_mud,excepted_endpoints,2056
orangite_mud,exceptions,16
orangite_mud,hold_slack_ns,0.050099
orangite_mud,max_delays_ns,28
orangite_mud,period_ns,8.695
orangite_mud,power_mw,77.5673
orangite_mud,setup_slack_ns,0.036234
orangite_mud,synth_cells,43858
orangite_mud,timed_endpoints,32317
orangite_mud,wire_length_um,3.64617e+06
