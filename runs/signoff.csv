name,figure,value
barbtail,bench_cycles_per_point,5.99
barbtail,cell_area_um2,1.48058e+06
barbtail,core_area_um2,3.11495e+06
barbtail,die_area_um2,3.1695e+06
barbtail,excepted_endpoints,6500
barbtail,exceptions,18
barbtail,hold_slack_ns,0.025048
barbtail,max_delays_ns,28.51
barbtail,period_ns,8.51
barbtail,power_mw,69.003
barbtail,setup_slack_ns,0.107324
barbtail,synth_cells,117861
barbtail,timed_endpoints,51131
barbtail,wire_length_um,4.53149e+06
