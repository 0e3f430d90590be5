set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/clock_edit.tcl
source $::env(PROJECT_DIR)/flow/diodes.tcl
set sdc $::env(PROJECT_DIR)/constraints/barbtail_func.sdc
set reports $::env(BUILD_DIR)/reports

# Prints the worst slack and total negative slack of setup and hold, and returns the same lines.
proc slack_figures {} {
  utl::teeStringBegin
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  return [utl::teeStringEnd]
}

# global route
# Without -allow_congestion the router stops the stage with an error when any overflow is left.
global_route -congestion_report_file $reports/5_1_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
set before [slack_figures]

# electrical repair
# As in placement, scan_en and test_mode are freed so that repair_design also buffers their nets.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
read_constraints $sdc
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_global_route_congestion_design.rpt

# setup repair
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 200

# hold repair
# With scan_en and test_mode free, the shift paths are repaired together with the functional ones. The margin
# keeps hold positive at sign-off, which reads each corner in a session of its own and found 0.02 ns less than the
# repair aimed for after the routes of the ECO.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 10
read_constraints $sdc
global_route -start_incremental
set memory_diodes [place_memory_diodes]
puts "global route: $memory_diodes diodes beside memory inputs and the gates that memories drive"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_global_route_congestion_timing.rpt
check_memory_diodes

# antennas
# The ratio margin leaves room for detailed routes that climb higher than their guides, which left three nets at
# ratios up to 356 after a margin of 20. The repair places its diodes and reroutes their nets itself.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
check_placement -verbose
check_antennas -report_file $reports/5_1_global_route_antennas.txt
report_stage 5_1_global_route 0

# fill
# Decap cells are left out, and the fill goes in before detailed routing, which then routes around it.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement -verbose
global_connect

check_constrained
check_memories
check_supplies

# timing on global-route parasitics
estimate_parasitics -global_routing
set after [slack_figures]
set report $reports/5_1_global_route_timing.txt
set file [open $report w]
puts $file "before repair\n$before\nafter repair\n$after"
close $file
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(BUILD_DIR)/5_1_global_route.odb
