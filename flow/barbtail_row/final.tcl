source $::env(PROJECT_DIR)/flow/barbtail_row/load.tcl

# final views
# The database and DEF are written before extraction, which drops the router's patches. The netlist leaves out the
# fill cells, which have no ports.
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(BUILD_DIR)/6_final.v

# extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef

# report_stage estimates the wires from the placement, so the extracted ones are read again after it
report_stage 6_final
read_spef $::env(BUILD_DIR)/6_final.spef
report_row_figures 6_final
set report $::env(BUILD_DIR)/reports/6_final_timing.txt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
