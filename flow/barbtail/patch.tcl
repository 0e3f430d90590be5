set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load.tcl
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

check_supplies

# markers left by the ECO's router
# Where a route enters a pin that is wider than the wire and jogs just below it, the router leaves a notch between
# the jog and the pin's edge that breaks the spacing of the net with itself, and a reroute gives the same shapes.
# The notch is filled with metal of the same net, which changes no connection. Any other marker stops the stage.
set file [open $reports/5_3_eco_drc.rpt]
set markers [regexp -all -inline \
  {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
  [read $file]]
close $file
set patched {}
foreach {match type sources x1 y1 x2 y2 layer_name} $markers {
  set key [list $x1 $y1 $x2 $y2 $layer_name]
  if {$key in $patched} {
    continue
  }
  if {$type ne "Metal Spacing" || [llength $sources] != 1 || ![string match net:* $sources]} {
    error "patch: no patch for the marker '$type' of $sources at ($x1, $y1) - ($x2, $y2) on $layer_name"
  }
  set net [$block findNet [string range $sources 4 end]]
  set layer [$tech findLayer $layer_name]
  if {$net eq "NULL" || $layer eq "NULL"} {
    error "patch: $sources or $layer_name is not in the database"
  }
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr {$left - $x}] [expr {$bottom - $y}] [expr {$right - $x}] [expr {$top - $y}]
  $encoder end
  puts "patch: $layer_name filled at ($x1, $y1) - ($x2, $y2) on [$net getName]"
  lappend patched $key
}

# the router's own check around every patch
set_routing_layers -signal Metal2-Metal5
set left 0
foreach key $patched {
  lassign $key x1 y1 x2 y2
  set margin 10.0
  set box [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
    expr {round($value * $dbu)}
  }]
  set report $reports/5_4_patch_drc.rpt
  drt::check_drc -box $box -output_file $report
  set file [open $report]
  incr left [llength [regexp -all -inline {violation type:} [read $file]]]
  close $file
}
puts "patch: [llength $patched] notches filled, $left markers left around them"
if {$left} {
  error "patch: $left markers left around the patches"
}

set file [open $reports/5_4_patch.txt w]
puts $file [format "patches          %d" [llength $patched]]
puts $file [format "markers_left     %d" $left]
close $file

write_db $::env(BUILD_DIR)/5_4_patch.odb
