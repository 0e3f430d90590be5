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

proc location_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [$inst getLocation]
  return [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

# chain outputs whose registers the placer left far from their pins
# The test row missed its east end outputs by up to 0.425 ns at slow in run frame_index, where the registers of
# east_bnd_data sat about 1,000 um from their port buffers, with a hold delay cell half way that drove the rest of
# the wire on its own. On every chain output whose register lies more than 300 um from its port buffer behind such
# a cell, a buf_8 beside the register and one beside the cell drive the two halves of the wire. Sizes stay as they
# are, because the fast corner's output hold kept 0.01 to 0.06 ns on some of these ports when the register and the
# port buffer were upsized as well.
proc output_chain {port} {
  set block [ord::get_db_block]
  set cell [[output_driver [[$block findBTerm $port] getNet]] getInst]
  set chain [list $cell]
  while {![string match sg13g2_sdfrbpq* [[$cell getMaster] getName]]} {
    set master [[$cell getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      error "ports: $port is driven through $master"
    }
    set cell [[output_driver [[$cell findITerm A] getNet]] getInst]
    lappend chain $cell
  }
  return $chain
}

set chain_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(east_bnd_|east_res_|west_bnd_ready|west_res_ready)} $name]} {
    continue
  }
  set chain [output_chain $name]
  set hold_cells 0
  foreach cell $chain {
    if {[string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
      incr hold_cells
    }
  }
  lassign [location_um [lindex $chain end]] register_x register_y
  lassign [location_um [lindex $chain 0]] buffer_x buffer_y
  if {$hold_cells && abs($register_x - $buffer_x) + abs($register_y - $buffer_y) > 300.0} {
    lappend chain_outputs $name
  }
}
puts "ports: [llength $chain_outputs] chain outputs far from their registers: $chain_outputs"

set edited {}
global_route -start_incremental
remove_fillers
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "ports: no port $port"
  }
  set port_buffer [[output_driver [$bterm getNet]] getInst]
  set wire_net [[$port_buffer findITerm A] getNet]
  set register [[output_driver $wire_net] getInst]
  # the flow's own port budget can have the repairs upsize the register already
  if {[[$port_buffer getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8}
      || [[$register getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
    error "ports: $port is driven by [[$port_buffer getMaster] getName] behind [[$register getMaster] getName]"
  }

  insert_buffer -net [$wire_net getName] -load_pins [get_pins [$port_buffer getName]/A] -buffer_cell sg13g2_buf_8 \
    -location [location_um $register] -buffer_name ${port}_wire -net_name ${port}_wire
  set wire_buffer [[output_driver [[$port_buffer findITerm A] getNet]] getInst]
  if {[[$register getMaster] getName] ne "sg13g2_sdfrbpq_2"} {
    replace_cell [get_cells [$register getName]] sg13g2_sdfrbpq_2
  }
  if {[[$port_buffer getMaster] getName] ne "sg13g2_buf_8"} {
    replace_cell [get_cells [$port_buffer getName]] sg13g2_buf_8
  }
  lappend edited $register $wire_buffer $port_buffer
  puts "ports: $port from [$register getName] through [$wire_buffer getName] and [$port_buffer getName]"
}

foreach port $chain_outputs {
  set chain [output_chain $port]
  set name [string map {[ _ ] {}} $port]
  set load [lindex $chain end-1]
  set register [lindex $chain end]
  insert_buffer -net [[$load findITerm A] getNet] -load_pins [get_pins [$load getName]/A] -buffer_cell sg13g2_buf_8 \
    -location [location_um $register] -buffer_name ${name}_wire -net_name ${name}_wire
  lappend edited [[output_driver [[$load findITerm A] getNet]] getInst]
  for {set index [expr {[llength $chain] - 2}]} {$index > 0} {incr index -1} {
    set cell [lindex $chain $index]
    set next [lindex $chain [expr {$index - 1}]]
    if {[string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
      insert_buffer -net [[$next findITerm A] getNet] -load_pins [get_pins [$next getName]/A] \
        -buffer_cell sg13g2_buf_8 -location [location_um $cell] -buffer_name ${name}_hold_wire \
        -net_name ${name}_hold_wire
      lappend edited [[output_driver [[$next findITerm A] getNet]] getInst] $cell
    }
  }
  puts "ports: $port from [$register getName] through [llength $chain] cells"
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
puts $file [format "ports            %d" [expr {[llength $ports] + [llength $chain_outputs]}]]
puts $file [format "rerouted_nets    %d" [llength $rerouted]]
puts $file [format "router_violations %d" $violations]
puts $file [format "antenna_nets     %d" $antenna_nets]
close $file
foreach port [concat $ports $chain_outputs] {
  report_checks -to [get_ports $port] -digits 3 -fields {cap slew}
}

write_db $::env(BUILD_DIR)/5_5_ports.odb
