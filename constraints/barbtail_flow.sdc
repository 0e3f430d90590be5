# Budgets that the layout flow adds to barbtail_func.sdc. The sign-off, the views and the checks read
# barbtail_func.sdc alone; flow/load.tcl has the flow's stages read this file after it (read_constraints in
# flow/checks.tcl).

# chain and depth outputs as a row times them
# barbtail_func.sdc times the outputs from the mean clock arrival of the macro's registers. A row or a chip that
# clocks the macro's clk pin times them from its own clock pin instead, so the macro's insertion delay lies inside
# each output's path there, and the test row adds its feed to the outer strips (0.514 ns at slow) and its wire from
# the strip's pin to its port. The test row missed setup at slow on east_bnd_data[23] of u_strip3 by 0.102 ns in run
# restart_count, where that output's register had internal loads and the port registers' insertion reached 2.65 ns,
# although the macro's own constraints passed it with more than 2 ns to spare. There the row's feed took 0.499 ns
# and its output buffer 0.141 ns. The flow therefore holds these outputs to the budget outside counted from the
# clock edge itself, with 0.65 ns more for the row's feed and buffer and 0.15 ns of margin. Before the tree is built
# the clock is ideal, and the planned insertion of 2.10 ns at the late derate (2.21 ns) is added to the delay, so
# that placement sees the same budget. The minimum delays stay as barbtail_func.sdc sets them.
# A virtual clock of the same edges takes this budget, since a second output delay on clk would replace the first,
# and with it the reference pin that its minimum counts from.
create_clock -name clk_row -period 8.51
set_clock_uncertainty -setup 0.2553 [get_clocks clk_row]
set flow_row_allowance [expr {0.65 + 0.15}]
set flow_insertion [expr {[info exists clock_tree_built] && $clock_tree_built ? 0.0 : 2.21}]
set flow_chain_outputs [get_ports {west_bnd_ready west_res_ready east_bnd_valid east_bnd_data[*] east_res_valid east_res_data[*]}]
set_output_delay -clock clk_row -max -add_delay [expr {2.98 + $flow_row_allowance + $flow_insertion}] $flow_chain_outputs
set_output_delay -clock clk_row -max -add_delay [expr {4.26 + $flow_row_allowance + $flow_insertion}] [get_ports depth_ready]
