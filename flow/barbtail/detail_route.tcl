set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load.tcl
set reports $::env(BUILD_DIR)/reports

# detailed route
# Violations left after the last iteration are written out and counted, and the database is written all the same
# so that they can be judged on the layout.
if {![grt::have_routes]} {
  error "detailed route: the input has no global routes"
}
set route_options [list -output_drc $reports/5_2_detail_route_drc.rpt -droute_end_iter 30 -verbose 1]
detailed_route {*}$route_options

# antennas
# Detailed routes can climb higher than their guides and break the rules again. Each round takes out the fill to
# make room for diodes, puts it back and routes the changed nets.
set antenna_nets [check_antennas]
set rounds 0
while {$antenna_nets && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  check_placement -verbose
  global_connect
  detailed_route {*}$route_options
  set antenna_nets [check_antennas]
  incr rounds
}

set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations left by the router, $antenna_nets nets break the antenna rules after $rounds repairs"
check_antennas -report_file $reports/5_2_detail_route_antennas.txt

report_stage 5_2_detail_route
set file [open $reports/5_2_detail_route.txt a]
puts $file [format "router_violations %d" $violations]
puts $file [format "antenna_nets     %d" $antenna_nets]
puts $file [format "antenna_rounds   %d" $rounds]
close $file

write_db $::env(BUILD_DIR)/5_2_detail_route.odb
