# Deliberate floorplan faults for the floorplan check's own test: a turned bank, a cell
# against its edge and a port moved off the die edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank $inst
    break
  }
}
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus LOCKED
set box [$bank getBBox]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    $inst setLocation [expr {[$box xMax] + $dbu / 10}] [$box yMin]
    break
  }
}

set die [$block getDieArea]
set bterm [lindex [$block getBTerms] 0]
set bpin [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBox_create $bpin $layer [expr {[$die xMin] + 40 * $dbu}] [expr {[$die yMin] + 40 * $dbu}] \
  [expr {[$die xMin] + 40 * $dbu + 24}] [expr {[$die yMin] + 40 * $dbu + 192}]
