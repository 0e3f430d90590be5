source $::env(PROJECT_DIR)/flow/barbtail_row/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# strips, west to east
set strips {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_strip$index]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "floorplan: u_strip$index is not a hardened barbtail"
  }
  lappend strips $inst
}
set strip_width [[[lindex $strips 0] getMaster] getWidth]
set strip_height [[[lindex $strips 0] getMaster] getHeight]

# outline
# A channel of 84 sites (40.32 um) and 11 rows (41.58 um) surrounds the four strips. Both are whole multiples of
# the routing tracks, so every pin of a strip lands on a track of the row.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set channel_x [expr {84 * $site_width}]
set channel_y [expr {11 * $row_height}]
set margin_x [expr {8 * $site_width}]
set margin_y $row_height
set die_width [expr {4 * $strip_width + 2 * $channel_x}]
set die_height [expr {$strip_height + 2 * $channel_y}]
proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin_x] [microns $margin_y] [microns [expr {$die_width - $margin_x}]] \
    [microns [expr {$die_height - $margin_y}]]]
puts [format "floorplan: die %.2f x %.2f um" [microns $die_width] [microns $die_height]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
source $::env(PROJECT_DIR)/flow/routing.tcl

# abutted strips
# Each strip starts where its western neighbour ends, so the east chain pins of one touch the west pins of the next.
set x $channel_x
foreach inst $strips {
  $inst setOrient R0
  $inst setLocation $x $channel_y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $strip_width}]
}

# keep-outs
# One row and eight sites stay free around the strips, since their abstract blocks Metal1 to TopMetal1 up to the
# outline.
cut_rows -halo_width_x [microns $margin_x] -halo_width_y [microns $margin_y]

check_memories
check_row_constrained
report_stage 2_1_floorplan

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
