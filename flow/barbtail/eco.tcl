set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/clock_edit.tcl
source $::env(PROJECT_DIR)/flow/diodes.tcl
set sdc $::env(PROJECT_DIR)/constraints/barbtail_func.sdc
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics of the routed input
# Extraction runs in a session of its own, because extract_parasitics drops the router's patches from the database
# that it reads.
set spef_dir $::env(BUILD_DIR)/eco_parasitics
file mkdir $spef_dir
foreach corner {slow fast} {
  exec env VIEWS_DATABASE=$::env(STAGE_INPUT) VIEWS_DIR=$spef_dir VIEWS_CORNER=$corner \
    openroad -no_init -no_splash -exit -threads [ord::thread_count] -log $spef_dir/$corner.log \
    $::env(PROJECT_DIR)/flow/views_parasitics.tcl
  read_spef -corner $corner $spef_dir/barbtail_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# nets before the edits
# Each net is known by its pins and the places of their instances, so that a net whose pins changed or moved can be
# rerouted afterwards.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

remove_fillers
global_route -start_incremental

# clock skew on the routed parasitics
# The tree is balanced in its own stages, by the mean of each leaf. Here every flip-flop that the routes left more
# than 0.44 ns ahead of the latest one takes a buffer ahead of its own clock pin, shared with the early pins of the
# same leaf net. One buffer adds well under 0.44 ns at the slow corner, so no flip-flop moves past the latest.
set flop_arrivals {}
foreach cell [lindex [clock_sinks clk] 0] {
  set pin [clock_pin $cell]
  dict set flop_arrivals [get_full_name $pin] [pin_arrival $pin]
}
set latest [tcl::mathfunc::max {*}[dict values $flop_arrivals]]
set early_pins {}
dict for {name arrival} $flop_arrivals {
  if {$arrival < $latest - 0.44} {
    dict lappend early_pins [get_full_name [get_nets -of_objects [get_pins $name]]] $name
  }
}
dict for {net names} $early_pins {
  set pins [get_pins $names]
  lassign [pin_location [lindex $pins 0]] x y
  set cell [expr {[llength $names] > 2 ? $clock_pins_cell : $clock_delay_cell}]
  insert_stage $net $pins $cell $x $y clk_early_$clock_delays
  incr clock_delays
}
puts [format "eco: %d early clk pins on %d leaf nets delayed, the latest flip-flop at %.3f ns" \
  [llength [concat {*}[dict values $early_pins]]] [dict size $early_pins] $latest]

# clock fanout
# The tree stages leave no clock net over the fanout limit, and the skew delays above move loads without adding any.
# The router's antenna repair can hang diodes on a clock net of the upper tree, which the fanout limit counts.
# Splitting such a net would move every flip-flop below it, so the diodes are left to the sign-off's electrical
# check and only the clock loads are held to the limit here.
set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      incr diodes
    } else {
      incr loads
    }
  }
  if {$loads > 8} {
    lappend crowded [$net getName]
  } elseif {$loads + $diodes > 8} {
    puts "eco: [$net getName] drives $loads clock loads and $diodes antenna diodes"
  }
}
if {[llength $crowded]} {
  error "eco: [llength $crowded] clock nets drive more than eight sinks, first [lindex $crowded 0]"
}

# memory pins
# A memory pin over its slew or capacitance limit on the routed parasitics gets a buffer beside the pin, because
# repair_design leaves the long wire on the memory's side. The read data outputs may drive only 64 fF, and the
# inputs take at most 0.6 ns of slew at the slow corner.
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set violators [utl::teeStringEnd]
set memory_pins {}
foreach line [split $violators \n] {
  if {[regexp {^\s*(\S+/A_\S+)\s} $line -> name]} {
    dict set memory_pins $name 1
  }
}
set memory_buffers 0
foreach name [dict keys $memory_pins] {
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [pin_location $pin] x y
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if {[$iterm isOutputSignal]} {
    insert_buffer -net $net_name -buffer_cell sg13g2_buf_4 -location [list $x $y] -buffer_name memory_out \
      -net_name memory_out
  } else {
    insert_buffer -net $net_name -load_pins $pin -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name memory_in -net_name memory_in
  }
  incr memory_buffers
}
puts "eco: $memory_buffers memory pins buffered"

# electrical repair
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints $sdc

# setup and hold
repair_timing -setup -repair_tns 100 -max_passes 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
read_constraints $sdc

# diodes for the memory pins and gates that the buffers and repairs above put on new nets
# The new cells are legalized first, because a buffer still at its memory pin lies inside the keep-out, and the
# reach of its input from there can miss every free site.
detailed_placement
set memory_diodes [place_memory_diodes]
puts "eco: $memory_diodes diodes beside memory inputs and the gates that memories drive"

# legal placement of the new and resized cells
detailed_placement
check_placement -verbose
check_memory_diodes

# nets to reroute
# Besides the nets that changed, the nets with a marker of the first route are rerouted.
set after [net_signatures]
set rerouted {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend rerouted $name
  }
}
set markers [open $reports/5_2_detail_route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $markers]] {
  lappend rerouted $name
}
close $markers
set rerouted [lsort -unique $rerouted]
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# fill and detailed route
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement -verbose
global_connect
set route_options [list -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 30 -verbose 1]
detailed_route {*}$route_options

# Rerouted nets can break the antenna rule again, so diodes and their routes get up to three rounds.
set antenna_nets [check_antennas]
for {set round 0} {$antenna_nets && $round < 3} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  check_placement -verbose
  global_connect
  detailed_route {*}$route_options
  set antenna_nets [check_antennas]
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations left by the router, $antenna_nets nets break the antenna rules"

check_constrained
check_memories
check_supplies

# figures of the stage
# The picture of report_stage is left out here, since the viewer stopped this stage once with a Tcl error after the
# second detailed route.
set file [open $reports/5_3_eco.txt w]
puts $file [format "router_violations %d" $violations]
puts $file [format "antenna_nets     %d" $antenna_nets]
puts $file [format "rerouted_nets    %d" [llength $rerouted]]
puts $file [format "clock_delays     %d" $clock_delays]
puts $file [format "memory_buffers   %d" $memory_buffers]
puts $file [format "memory_diodes    %d" $memory_diodes]
close $file
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $::env(BUILD_DIR)/5_3_eco.odb
