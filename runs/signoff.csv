name,figure,value
orangite_mud,bench_frame_cycles,46903
orangite_mud,bench_search_cycles,2798
orangite_mud,cell_area_um2,991878
orangite_mud,core_area_um2,3.66761e+06
orangite_mud,die_area_um2,3.76992e+06
orangite_mud,excepted_endpoints,2086
orangite_mud,exceptions,16
orangite_mud,hold_slack_ns,0.040763
orangite_mud,max_delays_ns,28
orangite_mud,period_ns,8.695
orangite_mud,power_mw,80.3174
orangite_mud,setup_slack_ns,0.347934
orangite_mud,synth_cells,41114
orangite_mud,timed_endpoints,31983
orangite_mud,wire_length_um,3.60128e+06
