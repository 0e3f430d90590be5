source $::env(PROJECT_DIR)/flow/barbtail_row/load.tcl
set block [ord::get_db_block]

# chain nets between strips
# The east pins of each strip touch the west pins of the next, so these nets need no wire and have no room for a
# buffer. Repair must leave them alone.
set abutted 0
foreach net [$block getNets] {
  set strip_pins [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  if {[llength $strip_pins] == 2 && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
    $net setDoNotTouch 1
    incr abutted
  }
}
puts "place: $abutted chain nets between strips kept as they are"

# port buffers
# The functional constraints hold scan_en, test_mode and the strips' ahb responses constant, and buffer_ports and
# repair_design pass over constant nets, so all of them are freed while the ports are buffered and the nets repaired.
# The constraints are read again afterwards. The clock ports get their buffers with the clock distribution.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins {u_strip*/ahb_hreadyout u_strip*/ahb_hresp}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
detailed_placement

# electrical repair
# scan_en and test_mode run from their north pins to all four strips, 2.4 mm each way. The placement estimate kept
# scan_en's port buffer within the slew limit, but once routed beside the clock trunks its west end had 3.13 ns at
# the slow corner against 2.507 (run row_feed), so every net longer than 1 mm gets repeaters whatever the estimate.
estimate_parasitics -placement
repair_design -max_wire_length 1000
read_constraints $::env(PROJECT_DIR)/constraints/barbtail_row_func.sdc

# setup repair at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -repair_tns 100

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_row_constrained
check_memories
check_supplies
report_stage 3_1_place [estimate_overflow]
report_row_figures 3_1_place

# placed timing at the slow corner
estimate_parasitics -placement
set report $::env(BUILD_DIR)/reports/3_1_place_timing.txt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(BUILD_DIR)/3_1_place.odb
