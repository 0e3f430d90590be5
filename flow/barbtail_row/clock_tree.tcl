source $::env(PROJECT_DIR)/flow/barbtail_row/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set repeater_spacing 800.0
set clock_buffers {}
set trunk_cell sg13g2_buf_16
set leaf_cell sg13g2_buf_8

# Puts one buffer ahead of the given load pins, at the location given in um, and returns its output net. The net
# gets a name of its own, since a net named like an instance makes its nodes in the SPEF read as that instance's pins.
proc insert_stage {net pins cell x y name} {
  set options [list -buffer_cell $cell -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  if {[llength $pins] != 1} {
    lappend options -net $net
  }
  if {[llength $pins]} {
    lappend options -load_pins $pins
  }
  set buffer [insert_buffer {*}$options]
  lappend ::clock_buffers [sta::sta_to_db_inst $buffer]
  get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}

proc pin_location {pin} {
  global dbu
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# trunks
# Each clock runs from its north pin along the middle of the north channel, west and east, with a repeater at most
# every 800 um. Every strip gets a buffer of its own just above its clock pin. The strips are not balanced
# against each other, so the outer strips are clocked later than the inner ones.
set strip_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMax] : [continue]}
}]]
set channel_y [expr {([[$block getCoreArea] yMax] + $strip_top) / 2.0 / $dbu}]
foreach clock {clk hclk} {
  lassign [[$block findBTerm $clock] getFirstPinLocation] ok port_x port_y
  set port_x [expr {double($port_x) / $dbu}]
  set root_net [insert_stage $clock {} $trunk_cell $port_x $channel_y ${clock}_root]

  set strip_pins [get_pins -of_objects [get_nets $root_net] -filter "direction == input"]
  set repeaters 0
  foreach side {west east} {
    set side_pins {}
    foreach pin $strip_pins {
      lassign [pin_location $pin] x y
      if {($side eq "west") == ($x < $port_x)} {
        lappend side_pins [list [expr {abs($x - $port_x)}] $pin]
      }
    }
    set remaining [lmap entry [lsort -real -index 0 $side_pins] {lindex $entry 1}]
    set net $root_net
    set x $port_x
    while {[llength $remaining]} {
      set pin [lindex $remaining 0]
      lassign [pin_location $pin] pin_x pin_y
      set steps [expr {int(ceil(abs($pin_x - $x) / $repeater_spacing))}]
      for {set step 1} {$step < $steps} {incr step} {
        set net [insert_stage $net $remaining $trunk_cell [expr {$x + ($pin_x - $x) * $step / $steps}] $channel_y \
          ${clock}_${side}_$repeaters]
        incr repeaters
      }
      set strip [get_full_name [get_cells -of_objects $pin]]
      insert_stage $net $pin $leaf_cell $pin_x [expr {$pin_y + 4.0}] ${clock}_$strip
      set remaining [lrange $remaining 1 end]
      set x $pin_x
    }
  }
  puts [format "clock tree: %s from its pin at x = %.1f um, %d repeaters and %d strip buffers" $clock $port_x \
    $repeaters [llength $strip_pins]]
}

# clock arrival at each strip
# The figures are the latest arrival over both corners, which is the slow one.
set ::clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/constraints/barbtail_row_func.sdc
estimate_parasitics -placement
foreach clock {clk hclk} {
  set arrivals [lmap index {0 1 2 3} {format %.3f [get_property [get_pins u_strip$index/$clock] arrival_max_rise]}]
  puts "clock tree: $clock reaches u_strip0 to u_strip3 at [join $arrivals {, }] ns"
}

# timing repair
# The input budgets count from the row's clock pins, while the strips' registers are clocked some 3 ns later, so
# every input takes delay cells for hold. The chain nets between strips have no wire and no room for a cell, and the
# strips' own port margins must cover the difference of their clock arrivals.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -repair_tns 100
repair_hold $hold_margin

# spreading
# Hold repair puts its delay cells on the strip pins they feed, and legalizing them there overflows the channel at
# each pin group. A global placement of the row's cells, with the clock buffers held where they are, spreads them
# along their nets, and a last round of hold repair follows, with the balance of the inputs that it leaves short of a
# margin.
foreach inst $clock_buffers {
  $inst setPlacementStatus FIRM
}
global_placement -density 0.6 -routability_driven -skip_io
detailed_placement
estimate_parasitics -placement
repair_hold $hold_margin
balance_input_delay $setup_margin $hold_margin
foreach inst $clock_buffers {
  $inst setPlacementStatus PLACED
}

# legal placement
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

check_row_constrained
check_memories
check_supplies
report_stage 4_1_clock_tree
report_row_figures 4_1_clock_tree
write_db $::env(BUILD_DIR)/4_1_clock_tree.odb
