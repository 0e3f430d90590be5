source $::env(PROJECT_DIR)/flow/barbtail_row/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set clock_buffers {}
set root_cells {sg13g2_inv_4 sg13g2_inv_16}
set side_cell sg13g2_inv_16
set leaf_cell sg13g2_inv_8

# Puts one cell ahead of the given load pins, at the location given in um, and returns its output net. The net gets a
# name of its own, since a net named like an instance makes its nodes in the SPEF read as that instance's pins.
# insert_buffer takes buffers only, so an inverter is put in by hand; with no pins given, it takes every load.
proc insert_stage {net pins cell x y name} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock tree: no cell $cell"
  }
  if {![string match *_inv_* $cell]} {
    set options [list -buffer_cell $cell -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    if {[llength $pins] != 1} {
      lappend options -net $net
    }
    if {[llength $pins]} {
      lappend options -load_pins $pins
    }
    set buffer [insert_buffer {*}$options]
    lappend ::clock_buffers [sta::sta_to_db_inst $buffer]
    return [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
  }
  if {![llength $pins]} {
    set pins [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect [$block findNet $net]
  [$inst findITerm Y] connect $output
  lappend ::clock_buffers $inst
  return ${name}_net
}

proc pin_location {pin} {
  global dbu
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# trunks
# Each clock enters at its north pin, above the middle of the row. A small inverter on the pin and a large one after
# it drive one inverter for each half of the row, which drives a trunk along the middle of the north channel to an
# inverter just above the clock pin of every strip in that half: four inversions in all. The outer strips lie 2.34 mm
# from the pin, and the row times its depth budget from its own clock pin, so their feed counts in full against
# depth_ready. A buffer every 800 um and one at each strip fed them 0.694 ns after the pin at the slow corner (run
# row_closure), 0.149 ns over the budget; each buffer is two inverting stages, and this tree feeds them at 0.514 ns
# (run row_feed). The trunks have a rule of six times the width on Metal4 and Metal5, the clock nets' layers from
# global route on. The strips are not balanced against each other: the outer ones are clocked some 80 ps after the
# inner ones.
set strip_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMax] : [continue]}
}]]
set channel_y [expr {([[$block getCoreArea] yMax] + $strip_top) / 2.0 / $dbu}]
create_ndr -name clock_trunk -width {Metal4 1.20 Metal5 1.20} -spacing {Metal4 0.42 Metal5 0.42}
set trunk_nets {}
foreach clock {clk hclk} {
  lassign [[$block findBTerm $clock] getFirstPinLocation] ok port_x port_y
  set port_x [expr {double($port_x) / $dbu}]
  set strip_pins [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
  set root_net $clock
  set stage 0
  foreach cell $root_cells {
    set root_net [insert_stage $root_net {} $cell [expr {$port_x - 4.0 + 4.0 * $stage}] $channel_y ${clock}_root$stage]
    incr stage
  }
  foreach side {west east} offset {-12.0 12.0} {
    set side_pins {}
    foreach pin $strip_pins {
      lassign [pin_location $pin] x y
      if {($side eq "west") == ($x < $port_x)} {
        lappend side_pins $pin
      }
    }
    if {![llength $side_pins]} {
      continue
    }
    set trunk [insert_stage $root_net $side_pins $side_cell [expr {$port_x + $offset}] $channel_y ${clock}_${side}]
    lappend trunk_nets $trunk
    foreach pin $side_pins {
      lassign [pin_location $pin] pin_x pin_y
      set strip [get_full_name [get_cells -of_objects $pin]]
      insert_stage $trunk [list $pin] $leaf_cell $pin_x [expr {$pin_y + 4.0}] ${clock}_$strip
    }
  }
  puts [format "clock tree: %s from its pin at x = %.1f um, 2 trunks and %d strip inverters" $clock $port_x \
    [llength $strip_pins]]
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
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
