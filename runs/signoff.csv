name,figure,value
barbtail,bench_cycles_per_point,5.99
barbtail,cell_area_um2,1.39329e+06
barbtail,core_area_um2,3.11495e+06
barbtail,die_area_um2,3.1695e+06
barbtail,excepted_endpoints,5838
barbtail,exceptions,18
barbtail,hold_slack_ns,0.025044
barbtail,max_delays_ns,28.51
barbtail,period_ns,8.51
barbtail,power_mw,38.2788
barbtail,setup_slack_ns,0.021035
barbtail,synth_cells,112291
barbtail,timed_endpoints,51453
barbtail,wire_length_um,4.44689e+06
barbtail_row,bench_cycles_per_point,5.93
barbtail_row,cell_area_um2,36629.1
barbtail_row,core_area_um2,1.33038e+07
barbtail_row,die_area_um2,1.33678e+07
barbtail_row,excepted_endpoints,90
barbtail_row,exceptions,15
barbtail_row,hold_slack_ns,0.098445
barbtail_row,max_delays_ns,28.51
barbtail_row,period_ns,8.51
barbtail_row,power_mw,153.418
barbtail_row,setup_slack_ns,0.022939
barbtail_row,synth_cells,0
barbtail_row,timed_endpoints,1500
barbtail_row,wire_length_um,112369
