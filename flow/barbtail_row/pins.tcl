source $::env(PROJECT_DIR)/flow/barbtail_row/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# strip pins behind each port
# Every port but the shared clocks and test controls feeds one strip pin, and its pin goes on the die edge facing
# that strip pin, at the same height or column.
set shared {}
set placed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set strip_pins [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  if {[llength $strip_pins] != 1} {
    lappend shared $bterm
    continue
  }
  set iterm [lindex $strip_pins 0]
  set inst_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
  if {[$pin_box xMin] == [$inst_box xMin]} {
    set location [list [expr {double([$die xMin]) / $dbu}] $y]
  } elseif {[$pin_box xMax] == [$inst_box xMax]} {
    set location [list [expr {double([$die xMax]) / $dbu}] $y]
  } elseif {[$pin_box yMin] == [$inst_box yMin]} {
    set location [list $x [expr {double([$die yMin]) / $dbu}]]
  } else {
    set location [list $x [expr {double([$die yMax]) / $dbu}]]
  }
  set size [list [expr {double([$pin_box dx]) / $dbu}] [expr {double([$pin_box dy]) / $dbu}]]
  place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  incr placed
}

# shared ports
# clk, hclk, scan_en and test_mode feed all four strips. Each goes on the north edge above the mean of the strip pins
# it feeds, which is near the middle of the row, so that the distribution reaches west and east alike.
foreach bterm $shared {
  set columns [lmap iterm [[$bterm getNet] getITerms] {
    set box [$iterm getBBox]
    expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}
  }]
  if {[llength $columns] != 4} {
    error "pins: [$bterm getName] feeds [llength $columns] strip pins, expected one or four"
  }
  set x [expr {[tcl::mathop::+ {*}$columns] / 4.0}]
  place_pin -pin_name [$bterm getName] -layer Metal2 -location [list $x [expr {double([$die yMax]) / $dbu}]] \
    -pin_size {0.3 0.6} -force_to_die_boundary
  incr placed
}
puts "pins: $placed ports placed, [llength $shared] of them shared by the four strips"

# every port placed
set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}

report_stage 2_2_pins
write_db $::env(BUILD_DIR)/2_2_pins.odb
