# clock tree edits

# Clock nets are routed on Metal4 and Metal5, so every stage from the tree on estimates them with Metal4.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4

proc load_pins {net} {
  get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"
}

proc is_gate {cell} {
  string match *lgcp* [get_property $cell ref_name]
}

proc is_memory {cell} {
  string match RM_* [get_property $cell ref_name]
}

# Puts one buffer ahead of the given load pins, at the location given in um, and returns its output net. The tool
# appends a number to the names given.
proc insert_stage {net pins cell x y name} {
  if {[llength $pins]} {
    set inst [insert_buffer -net $net -load_pins $pins -buffer_cell $cell -location [list $x $y] -buffer_name $name \
      -net_name $name]
  } else {
    set inst [insert_buffer -net $net -buffer_cell $cell -location [list $x $y] -buffer_name $name -net_name $name]
  }
  return [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
}

proc pin_location {pin} {
  global dbu
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Puts two inverters in series ahead of the given load pins, at a location in database units, and names the net
# that they drive.
proc insert_inverter_pair {net pins cell location name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set input [sta::sta_to_db_net [get_nets $net]]
  set middle [odb::dbNet_create $block ${name}_inverted]
  set output [odb::dbNet_create $block $name]
  set first [odb::dbInst_create $block $master ${name}_inverter_0]
  set second [odb::dbInst_create $block $master ${name}_inverter_1]
  foreach inst [list $first $second] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $output
  }
  [$first findITerm A] connect $input
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  $middle setSigType CLOCK
  $output setSigType CLOCK
}

proc driver_cell {pin} {
  get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc input_pin {cell} {
  if {[is_gate $cell]} {
    return [get_pins -of_objects $cell -filter "name == CLK"]
  }
  return [get_pins -of_objects $cell -filter "direction == input"]
}

# groups of flip-flops, by the clock gate above them or by their leaf driver
proc flop_groups {clock level} {
  set groups {}
  foreach cell [lindex [clock_sinks $clock] 0] {
    set pin [clock_pin $cell]
    set driver [driver_cell $pin]
    if {$level eq "gate"} {
      while {[llength $driver] && ![is_gate $driver] && ![string match clk_trunk* [get_full_name $driver]]} {
        set driver [driver_cell [input_pin $driver]]
      }
      if {![llength $driver] || ![is_gate $driver]} {
        continue
      }
    }
    dict lappend groups [get_full_name $driver] [pin_arrival $pin]
  }
  return $groups
}

# delay buffers
# A delay buffer adds about 0.15 ns at the slow corner once legalized, and each pass rounds down, so that no group
# overshoots the target and later passes close the remainder.
set clock_delay_cell sg13g2_buf_2
set clock_stage_delay 0.15
set clock_tolerance 0.1
set clock_delays 0

# Puts delay buffers ahead of the driver of each group that arrives more than the tolerance before the target, and
# returns the number of groups delayed.
proc delay_groups {clock level target} {
  global clock_delay_cell clock_stage_delay clock_tolerance clock_delays
  set groups [flop_groups $clock $level]
  set count 0
  dict for {driver arrivals} $groups {
    set latest [expr {$level eq "gate" ? [tcl::mathfunc::max {*}$arrivals] : [mean $arrivals]}]
    set stages [expr {max(1, int(floor(($target - $latest) / $clock_stage_delay)))}]
    if {$target - $latest < $clock_tolerance} {
      continue
    }
    set pin [input_pin [get_cells $driver]]
    lassign [pin_location $pin] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_stage [get_full_name [get_nets -of_objects $pin]] $pin $clock_delay_cell $x $y clk_delay_$clock_delays
      incr clock_delays
    }
    incr count
  }
  return $count
}
