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

proc is_tree_cell {cell} {
  regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [get_property $cell ref_name]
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
set clock_pins_cell sg13g2_buf_4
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
# Returns the latest flip-flop arrival below every cell of the tree. A delay ahead of a driver moves every flip-flop
# below it, and the tree is not of even depth, so a group is judged by its whole subtree, not only by the flip-flops
# that lie the given number of levels below the driver.
proc subtree_latest {clock} {
  set latest [dict create]
  foreach cell [lindex [clock_sinks $clock] 0] {
    set pin [clock_pin $cell]
    set arrival [pin_arrival $pin]
    set driver [driver_cell $pin]
    while {[llength $driver]} {
      set name [get_full_name $driver]
      if {[dict exists $latest $name] && [dict get $latest $name] >= $arrival} {
        break
      }
      dict set latest $name $arrival
      if {[string match clk_trunk* $name]} {
        break
      }
      set driver [driver_cell [input_pin $driver]]
    }
  }
  return $latest
}

proc delay_groups {clock level target} {
  global clock_delay_cell clock_pins_cell clock_tolerance clock_delays
  set groups [flop_groups $clock $level]
  set below [subtree_latest $clock]
  set count 0
  dict for {driver arrivals} $groups {
    set subtree [dict get $below $driver]
    set latest [expr {$level eq "leaf" ? [mean $arrivals] : $subtree}]
    set delay [expr {min($target - $latest, $target + $clock_tolerance - $subtree)}]
    if {$delay < $clock_tolerance} {
      continue
    }
    set cells [delay_cells $delay]
    if {![llength $cells]} {
      set cells [list $clock_delay_cell]
    }
    # A leaf driver that also feeds buffers below it would delay them too, so its own flip-flops take the delay
    # on their pins alone.
    if {$level eq "leaf" && $subtree > [tcl::mathfunc::max {*}$arrivals] + 0.001} {
      set output [get_pins -of_objects [get_cells $driver] -filter "direction == output"]
      set pins [lmap load [load_pins [get_nets -of_objects $output]] {
        expr {[is_tree_cell [get_cells -of_objects $load]] ? [continue] : $load}
      }]
      set net [get_full_name [get_nets -of_objects $output]]
      lassign [pin_location [lindex $pins 0]] x y
    } else {
      set pins [input_pin [get_cells $driver]]
      set net [get_full_name [get_nets -of_objects $pins]]
      lassign [pin_location $pins] x y
    }
    set flops $pins
    foreach cell $cells {
      set net [insert_stage $net $pins $cell $x $y clk_delay_$clock_delays]
      set pins {}
      incr clock_delays
    }
    # A buf_2 that drives four flip-flop pins of a mixed leaf gave 189 ps of clock slew at the typical corner (run
    # closure_1_1). Where the cell next to several flip-flop pins is a buf_2 it becomes a buf_4, and where it is a
    # delay gate a buf_4 goes after it.
    if {[llength $flops] > 1} {
      set last [driver_cell [lindex $flops 0]]
      if {[get_property $last ref_name] eq $clock_delay_cell} {
        replace_cell $last $clock_pins_cell
      } elseif {![string match sg13g2_buf_4 [get_property $last ref_name]]} {
        insert_stage [get_full_name [get_nets -of_objects [lindex $flops 0]]] {} $clock_pins_cell $x $y \
          clk_delay_$clock_delays
        incr clock_delays
      }
    }
    incr count
  }
  return $count
}

# clock fanout
# The tree builder leaves a few small gated nets of more than eight sinks on one buffer. Their loads are split into
# groups of eight, in order of position, each behind a buffer of its own. Nets and cells need names of their own,
# because a Verilog netlist cannot give both one name.
proc crowded_clock_nets {} {
  set crowded {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 8} {
      lappend crowded [$net getName]
    }
  }
  return $crowded
}

proc split_clock_fanout {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set split 0
  foreach name [crowded_clock_nets] {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set keyed [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]
    set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
      set group [lrange $ordered $first [expr {$first + 7}]]
      set x 0
      set y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set buffer [odb::dbInst_create $block $buffer_master clk_split_$split]
      set output [odb::dbNet_create $block clk_split_net_$split]
      $output setSigType CLOCK
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      incr split
    }
  }
  return $split
}
