run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2
grid_metal5_over_rails,2_4_grid failed,,,,,,3289380
first_placement,3_2_place,-0.687,-38.996,,0,,3084299
scan_enable_repair,3_2_place,-0.682,-38.870,,0,,3084299
current_rtl_placement,3_2_place,-0.296,-0.912,,0,,3101254
trial_placement,3_2_place,0.303,0.000,,0,,3110943
