set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load.tcl
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

check_supplies

# nets to reroute
# Each net is named with its driver, so that a netlist in which the name means another net stops the stage.
# net23671: the router's wire reaches pin A1 of the o21ai_1 _141580_ by a via at the end of a Metal2 segment, and the
# sign-off's extraction leaves that via and pin on a node of their own, apart from the rest of the net, in runs
# closure_1_1 and rebuild_1_1, while the routing check and LVS find the net connected. The same wire came out of
# the detailed route and the ECO both times, so the net is rerouted here on its own.
set reroute {
  net23671 place23672
}

set nets {}
foreach {name driver} $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name"
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  if {$drivers ne [list $driver]} {
    error "reroute: $name is driven by [join $drivers {, }], not by $driver"
  }
  lappend nets $net
}

global_route -start_incremental
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
  puts "reroute: [$net getName] unrouted"
}
global_route -end_incremental -congestion_report_file $reports/5_5_reroute_congestion.rpt
detailed_route -output_drc $reports/5_5_reroute_drc.rpt -droute_end_iter 30 -verbose 1
set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas]
puts "reroute: $violations violations left by the router, $antenna_nets nets break the antenna rules"
if {$violations || $antenna_nets} {
  error "reroute: $violations router violations and $antenna_nets antenna nets after the reroute"
}
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    error "reroute: [$net getName] has no wire after the reroute"
  }
}

check_constrained
check_memories
check_supplies

set file [open $reports/5_5_reroute.txt w]
puts $file [format "rerouted_nets    %d" [llength $nets]]
puts $file [format "router_violations %d" $violations]
puts $file [format "antenna_nets     %d" $antenna_nets]
close $file
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(BUILD_DIR)/5_5_reroute.odb
