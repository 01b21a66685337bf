# tx_serial_p[2] and phy_refclk moved 2 um along the die edge, off their PHY pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {tx_serial_p[2] phy_refclk} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set shape [list [expr {[$box xMin] + 2 * $dbu}] [$box yMin] [expr {[$box xMax] + 2 * $dbu}] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$shape
  $bpin setPlacementStatus FIRM
}
