# Writes a copy of a placed database with three faults that the floorplan check must find: an east chain pin one
# Metal3 track above its west twin, the even integral bank turned to face the west edge, and scan chain 3 cut.
read_db $::env(PLACED_DATABASE)
set block [ord::get_db_block]

# chain pin off its twin
set pin [lindex [[$block findBTerm east_res_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(0.42 * [$block getDbUnitsPerMicron])}]
set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$corners

# memory facing the edge
foreach inst [$block getInsts] {
  if {[string match *integral_bank* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R270
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    break
  }
}

# chain cut
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
  }
}

write_db $::env(DAMAGED_DATABASE)
