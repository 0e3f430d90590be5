read_db $::env(ROW_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

proc judge {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Returns {layer xMin yMin xMax yMax} of each shape of a strip pin, in the row's coordinates. Chain pins have one
# shape, so its box is the bounding box of the instance pin.
proc pin_shapes {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return {}
  }
  set box [$iterm getBBox]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend shapes [list [[$geometry getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# strips
set strips {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_strip$index]
  judge strip/u_strip$index [expr {$inst ne "NULL" && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    [expr {$inst eq "NULL" ? "missing" : "[[$inst getMaster] getName], [$inst getPlacementStatus], [$inst getOrient]"}]
  lappend strips $inst
}
if {"NULL" in $strips} {
  puts "row check: $failures failed"
  exit 1
}

# abutment
# Each strip starts exactly where its western neighbour ends, level with it and in the same orientation.
for {set index 0} {$index < 3} {incr index} {
  set west [lindex $strips $index]
  set east [lindex $strips [expr {$index + 1}]]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set gap [expr {[$east_box xMin] - [$west_box xMax]}]
  set abutted [expr {$gap == 0 && [$west_box yMin] == [$east_box yMin] && [$west_box yMax] == [$east_box yMax] &&
    [$west getOrient] eq [$east getOrient]}]
  judge abutment/[$west getName]-[$east getName] $abutted \
    [format "gap %.2f um, bottoms at %.2f and %.2f um" [microns $gap] [microns [$west_box yMin]] [microns [$east_box yMin]]]
}

# chain pins
# Every east pin of a strip must meet the west pin of the next strip on the same layer, with the same height and
# width, edge to edge on their common boundary, and on the same net.
set east_names [lmap mterm [[[lindex $strips 0] getMaster] getMTerms] {
  expr {[string match east_* [$mterm getName]] ? [$mterm getName] : [continue]}
}]
for {set index 0} {$index < 3} {incr index} {
  set west [lindex $strips $index]
  set east [lindex $strips [expr {$index + 1}]]
  set boundary [[$west getBBox] xMax]
  set met 0
  set faults {}
  foreach name $east_names {
    set twin [string map {east_ west_} $name]
    set east_shapes [pin_shapes $west $name]
    set west_shapes [pin_shapes $east $twin]
    set same_net [expr {[[$west findITerm $name] getNet] eq [[$east findITerm $twin] getNet]}]
    if {[llength $east_shapes] != 1 || [llength $west_shapes] != 1} {
      lappend faults "$name has [llength $east_shapes] shapes, $twin [llength $west_shapes]"
      continue
    }
    lassign [lindex $east_shapes 0] layer lx ly ux uy
    lassign [lindex $west_shapes 0] twin_layer twin_lx twin_ly twin_ux twin_uy
    if {$layer eq $twin_layer && $ly == $twin_ly && $uy == $twin_uy && $ux - $lx == $twin_ux - $twin_lx &&
        $ux == $boundary && $twin_lx == $boundary && $same_net} {
      incr met
    } else {
      lappend faults [format "%s on %s at (%.2f %.2f)-(%.2f %.2f) against %s on %s at (%.2f %.2f)-(%.2f %.2f)%s" \
        $name $layer [microns $lx] [microns $ly] [microns $ux] [microns $uy] $twin $twin_layer [microns $twin_lx] \
        [microns $twin_ly] [microns $twin_ux] [microns $twin_uy] [expr {$same_net ? "" : ", other net"}]]
    }
  }
  judge chain_pins/[$west getName]-[$east getName] [expr {$met == [llength $east_names] && $met == 60}] \
    [expr {[llength $faults] ? "$met of [llength $east_names] meet, [lrange $faults 0 3]" : "all $met east pins meet their west twins"}]
}

# ports
# Every port has a placed pin on the die edge. The chain ends sit level with the chain pins of u_strip0 and
# u_strip3 on the same layer.
set unplaced {}
set misplaced {}
set ends 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax] && [$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} {
    lappend misplaced "$name off the die edge"
    continue
  }
  if {[string match west_* $name] || [string match east_* $name]} {
    set strip [lindex $strips [expr {[string match west_* $name] ? 0 : 3}]]
    lassign [lindex [pin_shapes $strip $name] 0] strip_layer lx ly ux uy
    if {$layer ne $strip_layer || [$box yMin] != $ly || [$box yMax] != $uy} {
      lappend misplaced [format "%s on %s at %.2f um, strip pin on %s at %.2f um" $name $layer \
        [microns [$box yMin]] $strip_layer [microns $ly]]
    } else {
      incr ends
    }
  }
}
judge ports_placed [expr {![llength $unplaced]}] \
  [expr {[llength $unplaced] ? "[llength $unplaced] without a pin: [lrange $unplaced 0 9]" : "every port has a pin"}]
judge chain_ends [expr {![llength $misplaced] && $ends == 120}] \
  [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "$ends chain ends level with their strip pins"}]

puts "row check: $failures failed"
exit [expr {$failures ? 1 : 0}]
