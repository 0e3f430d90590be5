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
set trunk_cell sg13g2_buf_16
estimate_parasitics -placement
print_clock_figures [clock_figures clk]
print_clock_figures [clock_figures hclk]

# balancing
# The builder does not balance gated branches against each other or against the ungated tree. Each group of
# flip-flops that arrives early gets buffers ahead of its own driver, first for whole gated branches and then for
# single leaves, until it lies within the tolerance of the target. The target is the planned insertion plus the
# tolerance, and groups that arrive later stay as they are. Legalizing after each pass keeps the next measurement
# honest, since the new buffers start on top of their driver.
proc balance {clock level target} {
  set count [delay_groups $clock $level $target]
  detailed_placement
  estimate_parasitics -placement
  puts "clock tree: $clock $level level, $count groups delayed, $::clock_delays delay buffers so far"
}

foreach clock {clk hclk} {
  set groups [flop_groups $clock leaf]
  set latest [tcl::mathfunc::max {*}[lmap {driver arrivals} $groups {mean $arrivals}]]
  set target [expr {$clock eq "clk" ? min($latest, $target_insertion + $clock_tolerance) : $latest}]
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
set extra_stages [expr {int(round($missing / $clock_stage_delay))}]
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
  set stages [expr {int(round(($memory_target - [pin_arrival $pin]) / $clock_stage_delay))}]
  lassign [pin_location $pin] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_stage [get_full_name [get_nets -of_objects $pin]] $pin $clock_delay_cell $x $y clk_delay_$clock_delays
    incr clock_delays
  }
}
puts "clock tree: $clock_delays delay buffers in all"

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
