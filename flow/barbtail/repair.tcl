set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/clock_edit.tcl
set sdc $::env(PROJECT_DIR)/constraints/barbtail_func.sdc

# electrical repair
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
read_constraints $sdc

# setup repair at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -repair_tns 100 -max_passes 200

# hold repair
# With scan_en and test_mode free, the shift paths from each flop to the next one's scan input are timed together
# with the functional paths, so one repair covers hold in both modes.
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
read_constraints $sdc

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_constrained
check_memories
check_supplies
report_stage 4_3_repair [estimate_overflow]

# timing after the repairs, both corners
estimate_parasitics -placement
print_clock_figures [clock_figures clk]
print_clock_figures [clock_figures hclk]
set report $::env(BUILD_DIR)/reports/4_3_repair_timing.txt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(BUILD_DIR)/4_3_repair.odb
