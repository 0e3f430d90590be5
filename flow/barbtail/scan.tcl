source $::env(PROJECT_DIR)/flow/load.tcl

# scan flops
# Every flop becomes its scan twin now, before the grid, because scan_replace crashes once the grid exists. The eight
# chains are stitched by location after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] flops have no scan twin, first [lrange $plain 0 4]"
}

report_stage 2_3_scan
write_db $::env(BUILD_DIR)/2_3_scan.odb
