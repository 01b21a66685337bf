# The M8 to M9 via arrays over u_lane0 removed, for the top IR check's own test. The
# lane's current then reaches the supply pins only along M8 and M7 from beyond the lane.
set block [ord::get_db_block]
set lane [[$block findInst u_lane0] getBBox]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      if {[[$via getBottomLayer] getName] eq "M8" && $x >= [$lane xMin] && $x <= [$lane xMax]
          && $y >= [$lane yMin] && $y <= [$lane yMax]} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
