read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale $::env(PICTURE_SCALE)

# floorplan view
# Cells and memories without any net or fill, over the die exactly, so that a point of the die maps to a pixel
# by the scale alone.
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -resolution $scale -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(PICTURE_FILE)

# pin groups
# Each group is written as its box in pixels of the picture, for ImageMagick to draw.
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    west_* { set group "west chain" }
    east_* { set group "east chain" }
    depth_* { set group "depth input" }
    ahb_* - hclk - hresetn { set group "AHB" }
    scan_* - test_mode { set group "scan" }
    default { set group $name }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
      dict set groups $group $corners
    }
  }
}
set height [expr {double([$die yMax]) / $dbu}]
set file [open $::env(PICTURE_PINS) w]
dict for {group corners} $groups {
  lassign $corners x0 y0 x1 y1
  set left [expr {round($x0 / $dbu / $scale) - 3}]
  set right [expr {round($x1 / $dbu / $scale) + 3}]
  set top [expr {round(($height - $y1 / $dbu) / $scale) - 3}]
  set bottom [expr {round(($height - $y0 / $dbu) / $scale) + 3}]
  puts $file [list $group $left $top $right $bottom]
}
close $file
