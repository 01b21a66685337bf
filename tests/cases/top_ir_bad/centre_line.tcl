# The M7 straps on the centre line of u_lane0 and u_lane1 removed with their vias, for
# the top IR check's own test. Each load point then reaches M7 only along its M6 pin strap.
set block [ord::get_db_block]
set pin [lindex [join [[[$block findInst u_lane0] findITerm VSS] getGeometries]] 1]
set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M7" ni $layers || abs($x - $centre) > $reach} continue
      } else {
        if {[[$box getTechLayer] getName] ne "M7"} continue
        if {[$box xMax] < $centre - $reach || [$box xMin] > $centre + $reach} continue
      }
      odb::dbSBox_destroy $box
    }
  }
}
