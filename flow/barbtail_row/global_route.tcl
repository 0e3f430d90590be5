source $::env(PROJECT_DIR)/flow/barbtail_row/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# antenna diodes at the strips
# The strips' abstract has no antenna areas, so check_antennas cannot see a row wire that ends on a strip input or on
# a gate that a strip drives. Each such pin gets a diode beside it, on the row's side of the strip edge.
proc add_diode {net x y} {
  global block diode dbu diodes
  set inst [odb::dbInst_create $block $diode strip_antenna_$diodes]
  incr diodes
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
set diodes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set strip_pins {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend strip_pins $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend gates $iterm
    }
  }
  if {![llength $strip_pins]} {
    continue
  }
  foreach iterm $strip_pins {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set inst_box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box yMax] == [$inst_box yMax]} {
        set y [expr {$y + 6.0}]
      } elseif {[$box yMin] == [$inst_box yMin]} {
        set y [expr {$y - 6.0}]
      } elseif {[$box xMin] == [$inst_box xMin]} {
        set x [expr {$x - 6.0}]
      } else {
        set x [expr {$x + 6.0}]
      }
      add_diode $net $x $y
    } else {
      foreach gate $gates {
        lassign [$gate getAvgXY] ok x y
        add_diode $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
      }
    }
  }
}
puts "global route: $diodes antenna diodes at the strips"
detailed_placement
check_placement -verbose
global_connect

# global route
# The row has few cells and its pins need little access, while the hold delay chains crowd the channel beside each
# pin group, so Metal2 and Metal3 keep more of their tracks than in the macro.
set_global_routing_layer_adjustment Metal2-Metal3 0.3
# The clock trunks have their wide rule on Metal4 and Metal5 only, so the clock nets keep to those layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set report $::env(BUILD_DIR)/reports/5_1_global_route_congestion.rpt
utl::teeStringBegin
global_route -congestion_iterations 30 -congestion_report_file $report -verbose
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical overflow]} {
  error "global route: no congestion total in the log"
}

# hold with the antenna diodes
# Hold and the balance are checked again with the diodes in place, and any new delay cells are routed incrementally.
# The estimate is the placement's, since the global route's estimate puts the clock 0.26 ns later at the fast corner
# than extraction does, which hold repair on it turned into extra delay on every input.
estimate_parasitics -placement
global_route -start_incremental
repair_hold $hold_margin
balance_input_delay $setup_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report

# antennas on the row's own wires
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_antennas -report_file $::env(BUILD_DIR)/reports/5_1_antennas.rpt

check_row_constrained
check_memories
check_supplies
report_stage 5_1_global_route $overflow
report_row_figures 5_1_global_route
write_db $::env(BUILD_DIR)/5_1_global_route.odb
