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
  # a net with a single load takes the buffer on the whole net, since insert_buffer stopped the stage once when
  # given that load pin
  if {[llength $pins] && [llength [load_pins $net]] > 1} {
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

proc is_tree_root {cell} {
  set name [get_full_name $cell]
  expr {[is_gate $cell] || [string match clk_trunk* $name] || [string match *_inverter_* $name]}
}

# groups of flip-flops
# The level is "gate" for the clock gate above them, "leaf" for their leaf driver, or a number of tree levels above
# the leaf driver, where the walk stops below a clock gate, a branch inverter or the trunk.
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
    } elseif {$level ne "leaf"} {
      for {set step 0} {$step < $level && [llength $driver] && ![is_tree_root $driver]} {incr step} {
        set above [driver_cell [input_pin $driver]]
        if {![llength $above] || [is_tree_root $above]} {
          break
        }
        set driver $above
      }
    }
    if {![llength $driver]} {
      continue
    }
    dict lappend groups [get_full_name $driver] [pin_arrival $pin]
  }
  return $groups
}

# delay cells
# A delay gate adds 0.6 to 0.7 ns at the slow corner for the area of two small buffers and a fraction of their
# switching power, so long delays take delay gates and the remainder takes buffers. Each cell is counted at its
# delay into the input of a leaf buffer (about 20 fF), the largest load it meets, plus what its slow output edge adds
# to the buffer after it, and each pass rounds down, so that no group overshoots the target and later passes close
# the remainder. Counted at 0.15 ns, buffers into leaf buffers took the latest port registers from 2.61 to 2.89 ns.
set clock_delay_gate sg13g2_dlygate4sd3_1
set clock_gate_delay 0.80
set clock_delay_cell sg13g2_buf_2
set clock_stage_delay 0.30
set clock_tolerance 0.1
set clock_delays 0

# Returns the cells that add about the given delay, longest first.
proc delay_cells {delay} {
  global clock_delay_gate clock_gate_delay clock_delay_cell clock_stage_delay
  set cells {}
  while {$delay >= $clock_gate_delay} {
    lappend cells $clock_delay_gate
    set delay [expr {$delay - $clock_gate_delay}]
  }
  while {$delay >= $clock_stage_delay} {
    lappend cells $clock_delay_cell
    set delay [expr {$delay - $clock_stage_delay}]
  }
  return $cells
}

# Puts delay cells ahead of the driver of each group that arrives more than the tolerance before the target, and
# returns the number of groups delayed.
proc delay_groups {clock level target} {
  global clock_delay_cell clock_tolerance clock_delays
  set groups [flop_groups $clock $level]
  set count 0
  dict for {driver arrivals} $groups {
    set latest [expr {$level eq "leaf" ? [mean $arrivals] : [tcl::mathfunc::max {*}$arrivals]}]
    if {$target - $latest < $clock_tolerance} {
      continue
    }
    set cells [delay_cells [expr {$target - $latest}]]
    if {![llength $cells]} {
      set cells [list $clock_delay_cell]
    }
    set pin [input_pin [get_cells $driver]]
    lassign [pin_location $pin] x y
    foreach cell $cells {
      insert_stage [get_full_name [get_nets -of_objects $pin]] $pin $cell $x $y clk_delay_$clock_delays
      incr clock_delays
    }
    incr count
  }
  return $count
}
