name,figure,value
barbtail,bench_cycles_per_point,5.99
barbtail,cell_area_um2,1.41406e+06
barbtail,core_area_um2,3.11495e+06
barbtail,die_area_um2,3.1695e+06
barbtail,excepted_endpoints,5874
barbtail,exceptions,18
barbtail,hold_slack_ns,0.045925
barbtail,max_delays_ns,28.51
barbtail,period_ns,8.51
barbtail,power_mw,38.4558
barbtail,setup_slack_ns,0.200116
barbtail,synth_cells,114349
barbtail,timed_endpoints,50991
barbtail,wire_length_um,4.51086e+06
barbtail_row,bench_cycles_per_point,5.93
barbtail_row,cell_area_um2,35555
barbtail_row,core_area_um2,1.33038e+07
barbtail_row,die_area_um2,1.33678e+07
barbtail_row,excepted_endpoints,88
barbtail_row,exceptions,15
barbtail_row,hold_slack_ns,0.07326
barbtail_row,max_delays_ns,28.51
barbtail_row,period_ns,8.51
barbtail_row,power_mw,154.118
barbtail_row,setup_slack_ns,0.195223
barbtail_row,synth_cells,0
barbtail_row,timed_endpoints,1500
barbtail_row,wire_length_um,111745
