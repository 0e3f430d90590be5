set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/clock_edit.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set target_insertion 2.35
set memory_lead 1.0
set balance_tolerance 0.1
set trunk_cell sg13g2_buf_16
set delay_cell sg13g2_buf_2
estimate_parasitics -placement
print_clock_figures [clock_figures clk]
print_clock_figures [clock_figures hclk]

# balancing
# The builder does not balance gated branches against each other or against the ungated tree. Each group of
# flip-flops that arrives early gets buffers ahead of its own driver, first for whole gated branches and then for
# single leaves, until it lies within the tolerance of the target. The target is the planned insertion plus the
# tolerance, and groups that arrive later stay as they are. Legalizing after each pass keeps the next measurement
# honest, since the new buffers start on top of their driver.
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

# A delay buffer adds about 0.15 ns at the slow corner once legalized, and each pass rounds down, so that no group
# overshoots the target and later passes close the remainder.
set stage_delay 0.15
set inserted 0
proc balance {clock level target} {
  global delay_cell stage_delay balance_tolerance inserted
  set groups [flop_groups $clock $level]
  set count 0
  dict for {driver arrivals} $groups {
    set latest [expr {$level eq "gate" ? [tcl::mathfunc::max {*}$arrivals] : [mean $arrivals]}]
    set stages [expr {max(1, int(floor(($target - $latest) / $stage_delay)))}]
    if {$target - $latest < $balance_tolerance} {
      continue
    }
    set pin [input_pin [get_cells $driver]]
    lassign [pin_location $pin] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_stage [get_full_name [get_nets -of_objects $pin]] $pin $delay_cell $x $y clk_delay_$inserted
      incr inserted
    }
    incr count
  }
  detailed_placement
  estimate_parasitics -placement
  puts "clock tree: $clock $level level, $count groups delayed, $inserted delay buffers so far"
}

foreach clock {clk hclk} {
  set groups [flop_groups $clock leaf]
  set latest [tcl::mathfunc::max {*}[lmap {driver arrivals} $groups {mean $arrivals}]]
  set target [expr {$clock eq "clk" ? min($latest, $target_insertion + $balance_tolerance) : $latest}]
  puts [format "clock tree: %s leaves balanced to %.3f ns, the latest leaf at %.3f ns" $clock $target $latest]
  balance $clock gate $target
  balance $clock leaf $target
  balance $clock leaf $target
  balance $clock leaf $target
  print_clock_figures [clock_figures $clock]
}

# trunk delay
# Stages at the end of the trunk bring the port registers of clk up to the planned insertion.
set trunk_net [get_full_name [get_nets -of_objects [get_pins clk_regs_inverter_0/A]]]
set figures [clock_figures clk]
set missing [expr {$target_insertion - [dict get $figures port_mean]}]
set extra_stages [expr {int(round($missing / $stage_delay))}]
for {set stage 0} {$stage < $extra_stages} {incr stage} {
  set trunk_net [insert_stage $trunk_net {} $trunk_cell $centre_x $centre_y clk_trunk_delay_$stage]
}
estimate_parasitics -placement
puts [format "clock tree: %d trunk stages added for %.3f ns" [expr {max(0, $extra_stages)}] $missing]

# memory clocks
# Each memory clock pin gets buffers until it arrives the planned lead ahead of the flip-flop mean.
set figures [clock_figures clk]
set memory_target [expr {[dict get $figures flop_mean] - $memory_lead}]
foreach cell [lindex [clock_sinks clk] 1] {
  set pin [clock_pin $cell]
  set stages [expr {int(round(($memory_target - [pin_arrival $pin]) / $stage_delay))}]
  lassign [pin_location $pin] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_stage [get_full_name [get_nets -of_objects $pin]] $pin $delay_cell $x $y clk_delay_$inserted
    incr inserted
  }
}
puts "clock tree: $inserted delay buffers in all"

# legal placement
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

print_clock_figures [clock_figures clk]
print_clock_figures [clock_figures hclk]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

check_constrained
check_memories
check_supplies
report_stage 4_2_clock_balance
write_db $::env(BUILD_DIR)/4_2_clock_balance.odb
