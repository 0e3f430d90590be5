source $::env(PROJECT_DIR)/flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc port_bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# Places the named pins in a line along one edge, from the given start in steps of the given pitch.
proc place_pin_line {pins layer edge start pitch} {
  global die_width die_height
  set position $start
  foreach pin $pins {
    switch $edge {
      west {place_pin -pin_name $pin -layer $layer -location [list 0 $position] -pin_size {0.6 0.3} -force_to_die_boundary}
      east {place_pin -pin_name $pin -layer $layer -location [list $die_width $position] -pin_size {0.6 0.3} -force_to_die_boundary}
      south {place_pin -pin_name $pin -layer $layer -location [list $position 0] -pin_size {0.3 0.6} -force_to_die_boundary}
      north {place_pin -pin_name $pin -layer $layer -location [list $position $die_height] -pin_size {0.3 0.6} -force_to_die_boundary}
    }
    set position [expr {$position + $pitch}]
  }
}

# chain channel
# The chain channel is the gap between the upright memories on each side, and its centre is the same on both sides.
set memories [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set west_edge [[$block getCoreArea] xMin]
set lower_top 0
set upper_bottom [[$block getCoreArea] yMax]
foreach inst $memories {
  set box [$inst getBBox]
  if {[$box xMin] != $west_edge} {
    continue
  }
  if {[$box yMax] < [[$block getCoreArea] yMax]} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } elseif {[$box yMin] > [[$block getCoreArea] yMin]} {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
}
set channel_centre [expr {($lower_top + $upper_bottom) / 2.0 / $dbu}]

# chain pins
# Each west pin sits at exactly the height of its east twin, three Metal3 tracks apart, so that abutted instances
# meet pin to pin.
set chain_suffixes [concat bnd_valid bnd_ready [port_bits west_bnd_data*] res_valid res_ready [port_bits west_res_data*]]
set chain_suffixes [lmap name $chain_suffixes {string map {west_ ""} $name}]
set track 0.42
set chain_pitch [expr {3 * $track}]
set chain_start [expr {round(($channel_centre - $chain_pitch * ([llength $chain_suffixes] - 1) / 2.0) / $track) * $track}]
place_pin_line [lmap name $chain_suffixes {string cat west_ $name}] Metal3 west $chain_start $chain_pitch
place_pin_line [lmap name $chain_suffixes {string cat east_ $name}] Metal3 east $chain_start $chain_pitch

# depth pins
# The depth stream enters at the south centre, under the integral builder.
set depth_pins [concat depth_valid depth_ready depth_sof [port_bits depth_data*]]
set column 0.48
set south_pitch [expr {2 * $column}]
set south_start [expr {round(($die_width / 2.0 - $south_pitch * ([llength $depth_pins] - 1) / 2.0) / $column) * $column}]
place_pin_line $depth_pins Metal2 south $south_start $south_pitch

# north pins
# The bus, clocks, resets and scan pins share the gap between the row buffer and the equivalence table, with the
# clocks and resets in its middle.
set north_pins [concat \
  [port_bits scan_in*] scan_en test_mode \
  ahb_hsel [port_bits ahb_haddr*] [port_bits ahb_htrans*] ahb_hwrite [port_bits ahb_hsize*] ahb_hready \
  hclk hresetn clk rst_n \
  [port_bits ahb_hwdata*] [port_bits ahb_hrdata*] ahb_hreadyout ahb_hresp \
  [port_bits scan_out*]]
set north_pitch [expr {2 * $column}]
set north_memories {}
foreach inst $memories {
  if {[[$inst getMaster] getName] in {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}} {
    dict set north_memories [[$inst getBBox] xMin] $inst
  }
}
lassign [lsort -integer [dict keys $north_memories]] west_x east_x
set gap_lx [expr {double([[[dict get $north_memories $west_x] getBBox] xMax]) / $dbu}]
set gap_ux [expr {double([[[dict get $north_memories $east_x] getBBox] xMin]) / $dbu}]
set north_span [expr {$north_pitch * ([llength $north_pins] - 1)}]
if {$north_span > $gap_ux - $gap_lx} {
  error "pins: [llength $north_pins] north pins need $north_span um, the gap between the north memories is [expr {$gap_ux - $gap_lx}] um"
}
set north_start [expr {round((($gap_lx + $gap_ux) / 2.0 - $north_span / 2.0) / $column) * $column}]
place_pin_line $north_pins Metal2 north $north_start $north_pitch

# every port placed
set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}

report_stage 2_2_pins
write_db $::env(BUILD_DIR)/2_2_pins.odb
