set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/diodes.tcl
set sdc $::env(PROJECT_DIR)/constraints/barbtail_func.sdc
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# setup repair on the extracted layout
# The ECO stage repairs on the parasitics of the first route, and the nets that it reroutes keep those until the
# end, so its last slack figure is not the layout's. This stage extracts the routed layout at slow and fast, each in
# a session of its own, repairs setup with a margin and hold without loss, places only the new and resized cells,
# and reroutes their nets.
set spef_dir $::env(BUILD_DIR)/timing_eco_parasitics
file mkdir $spef_dir
foreach corner {slow fast} {
  exec env VIEWS_DATABASE=$::env(STAGE_INPUT) VIEWS_DIR=$spef_dir VIEWS_CORNER=$corner \
    openroad -no_init -no_splash -exit -threads [ord::thread_count] -log $spef_dir/$corner.log \
    $::env(PROJECT_DIR)/flow/views_parasitics.tcl
  read_spef -corner $corner $spef_dir/barbtail_$corner.spef
}
utl::teeStringBegin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set before [utl::teeStringEnd]

# cells before the repair, by master
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
# buffer removal stopped this stage with a segmentation fault in its slew estimate, so it is left out
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 100 -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
read_constraints $sdc

# new and resized cells
set edited {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend edited $inst
  }
}
puts "timing eco: [llength $edited] new or resized cells"

# Only the edited cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $edited && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set memory_diodes [place_memory_diodes]
check_placement -verbose
check_memory_diodes

# nets of the edited cells are routed again
set rerouted {}
foreach inst $edited {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $rerouted} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
  }
}
puts "timing eco: [llength $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file $reports/5_6_timing_congestion.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement -verbose
global_connect
set route_options [list -output_drc $reports/5_6_timing_drc.rpt -droute_end_iter 30 -verbose 1]
detailed_route {*}$route_options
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
puts "timing eco: $violations violations left by the router, $antenna_nets nets break the antenna rules"
if {$violations || $antenna_nets} {
  error "timing eco: $violations router violations and $antenna_nets antenna nets after the reroute"
}

check_constrained
check_memories
check_supplies

set file [open $reports/5_6_timing.txt w]
puts $file "before, on the extracted input\n$before"
puts $file [format "edited_cells     %d" [llength $edited]]
puts $file [format "memory_diodes    %d" $memory_diodes]
puts $file [format "rerouted_nets    %d" [llength $rerouted]]
puts $file [format "router_violations %d" $violations]
puts $file [format "antenna_nets     %d" $antenna_nets]
close $file

write_db $::env(BUILD_DIR)/5_6_timing.odb
