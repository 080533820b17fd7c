name,figure,value
orangite_mud,bench_frame_cycles,46903
orangite_mud,bench_search_cycles,2798
orangite_mud,cell_area_um2,990838
orangite_mud,core_area_um2,3.66761e+06
orangite_mud,die_area_um2,3.76992e+06
orangite_mud,excepted_endpoints,1992
orangite_mud,exceptions,16
orangite_mud,hold_slack_ns,0.00628
orangite_mud,max_delays_ns,28
orangite_mud,period_ns,8.695
orangite_mud,power_mw,79.2243
orangite_mud,setup_slack_ns,0.266872
orangite_mud,synth_cells,41188
orangite_mud,timed_endpoints,31974
orangite_mud,wire_length_um,3.60395e+06
