source $::env(PROJECT_DIR)/flow/barbtail_row/load.tcl

# final views
# The database and DEF are written before extraction, which drops the router's patches. The netlist leaves out the
# fill cells, which have no ports.
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(BUILD_DIR)/6_final.v

# cut resistances
# The database keeps the flow's estimate of 2 ohms a cut, so the cuts are set back to the technology LEF's values
# before extraction.
set tech_lef [odb::dbDatabase_create]
odb::read_lef $tech_lef $platform_dir/lef/sg13g2_tech.lef
foreach layer [[$tech_lef getTech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    [[ord::get_db_tech] findLayer [$layer getName]] setResistance [$layer getResistance]
  }
}

# extracted timing at both corners
# The rules are nominal only. The slow corner takes 12% more capacitance and the fast corner 12% less, the spread that
# sign-off applies to these rules, with the resistance nominal at both. adjust_rc scales the extracted values, not
# those of the previous adjustment.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(BUILD_DIR)/6_final_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(BUILD_DIR)/6_final_fast.spef

# report_stage estimates the wires from the placement, so the extracted ones are read again after it
report_stage 6_final
read_spef -corner slow $::env(BUILD_DIR)/6_final_slow.spef
read_spef -corner fast $::env(BUILD_DIR)/6_final_fast.spef
report_row_figures 6_final
set report $::env(BUILD_DIR)/reports/6_final_timing.txt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
