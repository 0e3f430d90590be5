source $::env(PROJECT_DIR)/flow/barbtail_row/load.tcl

# detailed route
set drc_report $::env(BUILD_DIR)/reports/5_2_detail_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# antennas left by the router
# The router's wires can differ from the global route's, so a net may break the ratio again. Diodes go beside its
# gates and the router takes it again, at most three times.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  incr rounds
}
set antenna_nets [check_antennas -report_file $::env(BUILD_DIR)/reports/5_2_antennas.rpt]

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "detail route: $violations violations, $antenna_nets nets over the antenna ratio after $rounds repairs"

# filler
# The channel is filled once the wires are final. No decap cells go in.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

check_memories
check_supplies
report_stage 5_2_detail_route
set file [open $::env(BUILD_DIR)/reports/5_2_detail_route.txt a]
puts $file [format "%-18s %d" drc_violations $violations]
puts $file [format "%-18s %d" antenna_nets $antenna_nets]
close $file
write_db $::env(BUILD_DIR)/5_2_detail_route.odb
