source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/clock_edit.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set trunk_cell sg13g2_buf_16

# trunk
# Buffers every 350 um or less carry clk from its north pin down to the core centre, where the tree begins.
set clk_pin [$block findBTerm clk]
lassign [$clk_pin getFirstPinLocation] ok pin_x pin_y
set pin_x [expr {double($pin_x) / $dbu}]
set pin_y [expr {double($pin_y) / $dbu}]
set trunk_length [expr {abs($pin_y - $centre_y) + abs($pin_x - $centre_x)}]
set trunk_stages [expr {int(ceil($trunk_length / 350.0)) + 1}]
set trunk_net clk
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set fraction [expr {double($stage) / ($trunk_stages - 1)}]
  set y [expr {$pin_y - 20.0 - $fraction * ($pin_y - 20.0 - $centre_y)}]
  set trunk_net [insert_stage $trunk_net {} $trunk_cell $pin_x $y clk_trunk_$stage]
}
puts "clock tree: trunk of $trunk_stages stages over [format %.0f $trunk_length] um"

# branches at the core centre
# The trunk splits into five nets: the ungated flip-flops, the clock gates of 200 flip-flops or more, those of 32 or
# more, the smaller ones, and the memories. A gate with more flip-flops has a deeper tree below it, so the larger
# gates get short trees of their own above and the many small gates of the register groups share the slowest one.
# The memories are balanced apart so that they can be clocked early. Each branch starts with a pair of inverters,
# because the tree builder skips a net that a buffer drives.
set flop_pins {}
set large_gate_pins {}
set gate_pins {}
set small_gate_pins {}
set memory_pins {}
foreach pin [load_pins $trunk_net] {
  set cell [get_cells -of_objects $pin]
  if {[is_memory $cell]} {
    lappend memory_pins $pin
  } elseif {[is_gate $cell]} {
    set gated [get_nets -of_objects [get_pins -of_objects $cell -filter "name == GCLK"]]
    set flops [llength [load_pins $gated]]
    if {$flops >= 200} {
      lappend large_gate_pins $pin
    } elseif {$flops >= 32} {
      lappend gate_pins $pin
    } else {
      lappend small_gate_pins $pin
    }
  } else {
    lappend flop_pins $pin
  }
}
set location [list [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]]
insert_inverter_pair $trunk_net $flop_pins sg13g2_inv_16 $location clk_regs
insert_inverter_pair $trunk_net $large_gate_pins sg13g2_inv_16 $location clk_large_gates
insert_inverter_pair $trunk_net $gate_pins sg13g2_inv_16 $location clk_gates
insert_inverter_pair $trunk_net $small_gate_pins sg13g2_inv_16 $location clk_small_gates
insert_inverter_pair $trunk_net $memory_pins sg13g2_inv_16 $location clk_memories
puts "clock tree: [llength $flop_pins] flip-flops, [llength $large_gate_pins] large, [llength $gate_pins] middle and\
  [llength $small_gate_pins] small clock gates, and [llength $memory_pins] memories below the trunk"

# tree nets
# Every gated net is listed, because the builder only buffers the nets it is given.
# The builder splits the list at spaces and looks each net up by its database name, escapes included.
set tree_nets {clk_regs clk_large_gates clk_gates clk_small_gates clk_memories hclk}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# The fanout limit of 8 binds the clock nets too, so the leaves take clusters of 8.
# The leaves drive at most eight flip-flops within 50 um, which a buf_4 serves at a fraction of the internal power of
# the larger buffers that the builder picks for the levels above. Dummy loads only burn power here, since the
# balancing stage evens out the arrivals that they would.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $trunk_cell -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load -distance_between_buffers 250 -apply_ndr none
set ::clock_tree_built 1
puts "clock tree: [split_clock_fanout] buffers added where a net drove more than eight sinks"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

print_clock_figures [clock_figures clk]
print_clock_figures [clock_figures hclk]
report_stage 4_1_clock_tree
write_db $::env(BUILD_DIR)/4_1_clock_tree.odb
