# Writes a copy of a placed row with three faults that the row check must find: u_strip2 one site east of its
# neighbour, the port depth_data[17] without a pin, and the chain end west_res_valid one Metal3 track above its
# strip pin.
read_db $::env(ROW_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# strip off its neighbour
set inst [$block findInst u_strip2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round(0.48 * $dbu)}] $y
$inst setPlacementStatus FIRM

# port without a pin
foreach bpin [[$block findBTerm {depth_data[17]}] getBPins] {
  odb::dbBPin_destroy $bpin
}

# chain end off its strip pin
set pin [lindex [[$block findBTerm west_res_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(0.42 * $dbu)}]
set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$corners

write_db $::env(DAMAGED_DATABASE)
