# tx_serial_p[2] moved 2 um along the die edge, off its PHY pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bpin [[$block findBTerm {tx_serial_p[2]}] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set shape [list [expr {[$box xMin] + 2 * $dbu}] [$box yMin] [expr {[$box xMax] + 2 * $dbu}] [$box yMax]]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm {tx_serial_p[2]}]]
odb::dbBox_create $bpin $layer {*}$shape
$bpin setPlacementStatus FIRM
