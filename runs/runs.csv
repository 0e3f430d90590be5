run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2
grid_metal5_over_rails,2_4_grid failed,,,,,,3289380
first_placement,3_2_place,-0.687,-38.996,,0,,3084299
scan_enable_repair,3_2_place,-0.682,-38.870,,0,,3084299
current_rtl_placement,3_2_place,-0.296,-0.912,,0,,3101254
trial_placement,3_2_place,0.303,0.000,,0,,3110943
outline_placement,3_2_place,-0.006,-0.006,,0,,3114949
clock_tree,4_3_repair,-0.004,-0.008,0.038,0,,3114949
global_route,5_1_global_route,-0.042,-0.169,0.035,0,,3114949
first_signoff,6_final,-0.015,-0.024,-0.013,0,2,3114949
second_signoff,6_final after 5_3_eco,0.107,0.000,0.025,0,0,3114949
row_first_signoff,6_final (row),0.014,0.000,0.018,0,0,13303812
frozen_partial,6_final after 5_3_eco (frozen RTL),-0.262,-0.900,0.018,0,1,3114949
closure,3_2_place,0.038,0.000,,0,,3114949
closure,4_3_repair,0.006,0.000,0.025,0,,3114949
closure,5_1_global_route,-0.027,-0.027,0.044,0,,3114949
closure,6_final after 5_3_eco and 5_4_patch (first sign-off run),,,,0,,3114949
closure,6_final after 5_4_patch with strap cuts,0.008,0.000,0.037,0,0,3114949
row_closure,6_final (row) on the closure views,-0.149,-0.297,0.032,0,0,13303812
row_feed,6_final (row) with the inverter clock feed,0.025,0.000,0.014,0,0,13303812
row_final,6_final (row) with repeaters on nets over 1 mm,0.023,0.000,0.028,0,0,13303812
grid_between_rails,5_1_global_route,-0.159,-0.403,0.060,0,,3114949
cts_small_buffers,4_2_clock_balance (closure placement; skew 0.608 ns),,,,,,3114949
cts_leaf_resize,4_1_clock_tree (closure placement; stopped at latest leaf 2.934 ns),,,,,,3114949
cts_buf4_leaves,4_2_clock_balance failed (seven clock nets over eight sinks),,,,,,3114949
gating_first,4_1_clock_tree (SRAM gates; latest leaf 3.115 ns),,,,,,3114949
gating_second,4_3_repair (four branches; skew 0.461 ns),0.041,0.000,0.043,,,3114949
cts_five_branches,4_2_clock_balance (skew 0.504 ns),,,,,,3114949
cts_subtree,4_2_clock_balance (skew 0.590 ns),,,,,,3114949
idle_1_0,idle power on the routed database of closure (48.041 mW),,,,,,3114949
closure_1_1,6_final (sign-off FAIL on clocks parasitics and record),0.178,0.000,0.032,0,0,3114949
idle_1_1,idle power on the routed database of closure_1_1 (11.415 mW),,,,,,3114949
rebuild_1_1,6_final (stopped in sign-off; parasitics split net23671; rebuilt against the views of closure_1_1),0.021,0.000,0.025,0,,3114949
release_1_1,make signoff at 35216db and 88ff2d7 (macro SIGNOFF PASS; row OPEN on the tool item alone at 88ff2d7),0.021,0.000,0.025,0,0,3114949
link_mend_first,make signoff at 1bfeba0 (macro FAIL on record; row FAIL on slack at depth_ready -0.262 ns; stopped before the own checks),0.107,0.000,0.048,0,0,3114949
link_mend,make signoff at f2b9403 after stage 5_5_ports (macro SIGNOFF PASS; row FAIL on record; clock-check skew 0.515 ns at slow),0.107,0.000,0.048,0,0,3114949
eco_skew_trial,5_3_eco on the routed database of release 1.2 with the per-flip-flop skew step (clock check 0.443 ns at slow),0.202,0.000,0.050,0,0,3114949
cut_mend_first,make signoff at 75cb137 (macro SIGNOFF PASS; row OPEN on the tool item; four-state did not compile; stopped),0.033,0.000,0.051,0,0,3114949
cut_mend,make signoff at 1c31839 (macro SIGNOFF PASS; row OPEN on the tool item alone; own checks passed; release: macro PASS row FAIL on the tool item),0.033,0.000,0.051,0,0,3114949
frame_index,make signoff at fbdec95 (macro FAIL on lock clocks record; row FAIL; not the final RTL),0.017,0.000,0.046,0,0,3114949
memory_diodes,make signoff at 7accc64 (macro SIGNOFF PASS; row FAIL on output setup at slow -0.029 ns beside the tool item; strict antenna deck two inputs at 200.0 and 200.6),0.215,0.000,0.050,0,0,3114949
restart_count,make signoff at a2ec5b0 (macro SIGNOFF PASS; row FAIL on output setup at slow -0.102 ns and control mutants 65%, beside the tool item; strict antenna deck one memory input at 201.2 and one flip-flop input at 200.5),0.331,0.000,0.050,0,0,3114949
second_reset_first,make signoff at adbc2c5 stopped (macro FAIL on output hold at typical and fast; the flow's budget had replaced the minimum output delay),,,-0.218,0,,3114949
second_reset,make signoff at f2e508a (macro FAIL on clock slew 204.75 ps at two pins; row FAIL on levels alone with output setup +0.237 ns and control mutants 70%; strict antenna deck 200.9 at a memory input and 200.2),0.200,0.000,0.046,0,0,3114949
