set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/clock_edit.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# The leaves aim 0.25 ns below the centre of the 2.0 to 2.7 ns window. Aimed at 2.25 ns, the port registers came
# out at 2.419 to 2.650 ns at slow after extraction in run restart_count, and a row that clocks the macro's pin
# counts that insertion in full against its chain and depth outputs (constraints/barbtail_flow.sdc).
set target_insertion 2.10
set memory_lead 1.0

# The deepest gated branches can land later than the planned insertion. The others then aim no more than 0.3 ns
# below the latest, so that the skew stays well inside its 0.5 ns limit after extraction.
set skew_target 0.3
set trunk_cell sg13g2_buf_16
estimate_parasitics -placement
print_clock_figures [clock_figures clk]
print_clock_figures [clock_figures hclk]

# balancing
# The builder does not balance gated branches against each other or against the ungated tree. Each group of
# flip-flops that arrives early gets delay cells ahead of its own driver, from the top down: whole gated branches,
# then subtrees three, two and one level above the leaves by their latest flip-flop, and last the single leaves by
# their mean, until each lies within the tolerance of the target. A delay high in the tree serves every leaf below
# it, so the leaves need few cells of their own. The target is the planned insertion plus the tolerance, and groups
# that arrive later stay as they are. Legalizing after each pass keeps the next measurement honest, since the new
# cells start on top of their driver.
proc balance {clock level target} {
  set count [delay_groups $clock $level $target]
  detailed_placement
  estimate_parasitics -placement
  puts "clock tree: $clock $level level, $count groups delayed, $::clock_delays delay buffers so far"
}

foreach clock {clk hclk} {
  set groups [flop_groups $clock leaf]
  set latest [tcl::mathfunc::max {*}[lmap {driver arrivals} $groups {mean $arrivals}]]
  set target [expr {$clock eq "clk" ? max(min($latest, $target_insertion + $clock_tolerance), $latest - $skew_target) : $latest}]
  puts [format "clock tree: %s leaves balanced to %.3f ns, the latest leaf at %.3f ns" $clock $target $latest]
  foreach level {gate 3 2 1 leaf leaf leaf} {
    balance $clock $level $target
  }
  print_clock_figures [clock_figures $clock]
}

# stragglers
# A single flip-flop on a driver that also feeds deeper branches keeps arriving early, since each pass can only
# delay it on its own pin and a buf_2 into one clock pin adds about 0.1 ns. Every flip-flop still more than
# 0.45 ns ahead of the latest takes buffers on its own pin, one a round, until none is left.
set straggler_margin 0.45
for {set round 0} {$round < 6} {incr round} {
  set arrivals {}
  foreach cell [lindex [clock_sinks clk] 0] {
    lappend arrivals [list [clock_pin $cell] [pin_arrival [clock_pin $cell]]]
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  set early [lmap entry $arrivals {expr {[lindex $entry 1] < $latest - $straggler_margin ? [lindex $entry 0] : [continue]}}]
  puts [format "clock tree: %d flip-flops more than %.2f ns ahead of the latest at %.3f ns" [llength $early] \
    $straggler_margin $latest]
  if {![llength $early]} {
    break
  }
  foreach pin $early {
    lassign [pin_location $pin] x y
    insert_stage [get_full_name [get_nets -of_objects $pin]] $pin $clock_delay_cell $x $y clk_delay_$clock_delays
    incr clock_delays
  }
  detailed_placement
  estimate_parasitics -placement
}

# trunk delay
# Stages at the end of the trunk bring the port registers of clk up to the planned insertion.
set trunk_net [get_full_name [get_nets -of_objects [get_pins clk_regs_inverter_0/A]]]
set figures [clock_figures clk]
set missing [expr {$target_insertion - [dict get $figures port_mean]}]
set trunk_stage_delay 0.15
set extra_stages [expr {int(round($missing / $trunk_stage_delay))}]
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
  lassign [pin_location $pin] x y
  foreach delay_cell [delay_cells [expr {$memory_target - [pin_arrival $pin] + $clock_stage_delay / 2}]] {
    insert_stage [get_full_name [get_nets -of_objects $pin]] $pin $delay_cell $x $y clk_delay_$clock_delays
    incr clock_delays
  }
}
puts "clock tree: $clock_delays delay buffers in all"

# fanout
set crowded [crowded_clock_nets]
if {[llength $crowded]} {
  error "clock tree: [llength $crowded] clock nets drive more than eight sinks, first [lindex $crowded 0]"
}

# legal placement
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

print_clock_figures [clock_figures clk]
print_clock_figures [clock_figures hclk]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# balancing cells
# Power is read at the slow corner with the clock's own activity, so it compares runs and does not stand for the
# bench workload.
set delay_cells [get_cells -quiet clk_delay_*]
set delay_area 0.0
foreach cell $delay_cells {
  set delay_area [expr {$delay_area + [get_property [get_lib_cells -of_objects $cell] area]}]
}
puts [format "clock tree: %d balancing cells, %.0f um2" [llength $delay_cells] $delay_area]
report_power -instances $delay_cells -corner slow -digits 6 > $::env(BUILD_DIR)/reports/4_2_clock_balance_power.txt
report_power -corner slow -digits 6 >> $::env(BUILD_DIR)/reports/4_2_clock_balance_power.txt

check_constrained
check_memories
check_supplies
report_stage 4_2_clock_balance
write_db $::env(BUILD_DIR)/4_2_clock_balance.odb
