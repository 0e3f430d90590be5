source $::env(PROJECT_DIR)/flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tie cells
# Synthesis leaves one tie cell of each kind for the whole design, so each tied pin gets its own before the buffers
# go.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# synthesis buffers
remove_buffers

# areas at floorplan
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# memories by role
proc find_macros {macros master_name {instance_pattern *}} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name && [string match $instance_pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort [dict keys $found]] {dict get $found $name}]
}
lassign [find_macros $macros RM_IHPSG13_1P_512x64_c2_bm_bist *integral_bank*] even_bank odd_bank
lassign [find_macros $macros RM_IHPSG13_1P_512x64_c2_bm_bist *region_stats*] west_stats east_stats
set row_buffer [find_macros $macros RM_IHPSG13_1P_256x32_c2_bm_bist]
set equivalence [find_macros $macros RM_IHPSG13_1P_512x16_c2_bm_bist]
foreach {role inst} [list "even integral bank" $even_bank "odd integral bank" $odd_bank "west statistics bank" $west_stats \
    "east statistics bank" $east_stats "row buffer" $row_buffer "equivalence table" $equivalence] {
  if {[llength $inst] != 1} {
    error "floorplan: found [llength $inst] instances for the $role"
  }
}
if {[llength $macros] != 6} {
  error "floorplan: expected 6 memories, found [llength $macros]"
}

# orientation
# The 512x64 memories stand upright, turned so that their pins face the core centre, and the other two stay
# unturned with their pins facing south.
foreach {inst orient} [list $even_bank R90 $west_stats R90 $odd_bank R270 $east_stats R270 $row_buffer R0 $equivalence R0] {
  $inst setOrient $orient
}
set upright_width [[$even_bank getBBox] getDX]
set upright_height [[$even_bank getBBox] getDY]

# outline
# The outline was sized at RTL freeze, 1.3 tall to 1 wide at 56% utilization of the cell and memory area of that
# netlist, and is held since, so later netlists keep the die of the frozen outline.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_width 1546.08
set core_height 2014.74
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells %.0f um2, memories %.0f um2, core %.2f x %.2f um, utilization %.1f%%" $cell_area $macro_area \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks
# Metal1 to Metal5 follow the cells' own grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
source $::env(PROJECT_DIR)/flow/routing.tcl

# memory placement
# Integral banks take the lower half (even rows west), statistics banks the upper half, each flush with its core
# edge. The row buffer and the equivalence table hang from the north edge, 40 um clear of the upright memories, and
# leave the middle of the north edge to the pins.
set core [$block getCoreArea]
set halo 20.0
set gap [expr {round(2 * $halo * $dbu)}]

proc place_memory {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
place_memory $even_bank [$core xMin] [$core yMin]
place_memory $odd_bank [expr {[$core xMax] - $upright_width}] [$core yMin]
place_memory $west_stats [$core xMin] [expr {[$core yMax] - $upright_height}]
place_memory $east_stats [expr {[$core xMax] - $upright_width}] [expr {[$core yMax] - $upright_height}]
place_memory $row_buffer [expr {[$core xMin] + $upright_width + $gap}] [expr {[$core yMax] - [[$row_buffer getBBox] getDY]}]
place_memory $equivalence [expr {[$core xMax] - $upright_width - $gap - [[$equivalence getBBox] getDX]}] \
  [expr {[$core yMax] - [[$equivalence getBBox] getDY]}]

# keep-outs
# No row survives within 20 um of a memory, which keeps its pin side free for access and its corners free for the
# grid's vias.
cut_rows -halo_width_x $halo -halo_width_y $halo

check_memories
check_constrained
report_stage 2_1_floorplan

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
