source $::env(PROJECT_DIR)/flow/load.tcl

# port buffers
# Every data port gets a buffer beside its pin, so that no port meets logic directly, and the buffers are legalized
# with the other cells, which keeps the pins' access clear. The clock ports are left to their trunks.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# electrical repair
# The functional constraints hold scan_en and test_mode constant, and repair_design leaves constant nets alone, so
# both are freed while it buffers their nets for shift, and the constraints are read again afterwards. The margins
# cover what extraction adds to the placement estimate on the memory pins, whose limits are tighter than any cell's
# (0.6 ns of input slew and 64 fF on the read data at the slow corner).
repair_design -slew_margin 20 -cap_margin 20
read_constraints $::env(PROJECT_DIR)/constraints/barbtail_func.sdc

# setup repair at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -repair_tns 100 -max_passes 200

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_constrained
check_memories
check_supplies
report_stage 3_2_place [estimate_overflow]

# placed timing at the slow corner
estimate_parasitics -placement
set report $::env(BUILD_DIR)/reports/3_2_place_timing.txt
report_checks -corner slow -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(BUILD_DIR)/3_2_place.odb
