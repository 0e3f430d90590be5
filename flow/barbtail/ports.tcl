set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load.tcl
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

check_supplies

# output port registers far from their pins
# The macro's constraints time an output port from the mean clock arrival, so a port register that the placer
# pulls away from its pin passes there while a chip that clocks the macro's pin without that allowance misses it.
# The test row missed depth_ready by 0.262 ns at slow in run link_mend, where the register sat 250 um from its
# port buffer with its own loads and the long wire on a sdfrbpq_1. Each such register is upsized, a buf_8 beside it
# drives the wire, and the port buffer becomes a buf_8.
set ports {depth_ready}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ports: [$net getName] has no driver"
}

global_route -start_incremental
remove_fillers
set edited {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "ports: no port $port"
  }
  set port_buffer [[output_driver [$bterm getNet]] getInst]
  set wire_net [[$port_buffer findITerm A] getNet]
  set register [[output_driver $wire_net] getInst]
  if {[[$port_buffer getMaster] getName] ne "sg13g2_buf_4" || [[$register getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    error "ports: $port is driven by [[$port_buffer getMaster] getName] behind [[$register getMaster] getName]"
  }

  set location [$register getLocation]
  set x [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}]
  set y [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
  insert_buffer -net [$wire_net getName] -load_pins [get_pins [$port_buffer getName]/A] -buffer_cell sg13g2_buf_8 \
    -location [list $x $y] -buffer_name ${port}_wire -net_name ${port}_wire
  set wire_buffer [[output_driver [[$port_buffer findITerm A] getNet]] getInst]
  replace_cell [get_cells [$register getName]] sg13g2_sdfrbpq_2
  replace_cell [get_cells [$port_buffer getName]] sg13g2_buf_8
  lappend edited $register $wire_buffer $port_buffer
  puts "ports: $port from [$register getName] through [$wire_buffer getName] and [$port_buffer getName]"
}

# legal places for the edited cells alone
set moved {}
foreach inst [$block getInsts] {
  if {$inst ni $edited && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of the edited cells are routed again
set rerouted {}
foreach inst $edited {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $rerouted} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
  }
}
puts "ports: [llength $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file $reports/5_5_ports_congestion.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement -verbose
global_connect
set route_options [list -output_drc $reports/5_5_ports_drc.rpt -droute_end_iter 30 -verbose 1]
detailed_route {*}$route_options
set antenna_nets [check_antennas]
for {set round 0} {$antenna_nets && $round < 3} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  check_placement -verbose
  global_connect
  detailed_route {*}$route_options
  set antenna_nets [check_antennas]
}
set violations [drt::detailed_route_num_drvs]
puts "ports: $violations violations left by the router, $antenna_nets nets break the antenna rules"
if {$violations || $antenna_nets} {
  error "ports: $violations router violations and $antenna_nets antenna nets after the reroute"
}

check_constrained
check_memories
check_supplies

set file [open $reports/5_5_ports.txt w]
puts $file [format "ports            %d" [llength $ports]]
puts $file [format "rerouted_nets    %d" [llength $rerouted]]
puts $file [format "router_violations %d" $violations]
puts $file [format "antenna_nets     %d" $antenna_nets]
close $file
foreach port $ports {
  report_checks -to [get_ports $port] -digits 3 -fields {cap slew}
}

write_db $::env(BUILD_DIR)/5_5_ports.odb
