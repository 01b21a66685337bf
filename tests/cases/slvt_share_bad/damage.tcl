# Every second logic cell swapped to its SLVT twin, for the SLVT share check's own test.
# About half the cells are then SLVT, well above the limit. The spares are dont_touch and
# keep their masters.
set db [ord::get_db]
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$inst isDoNotTouch]} {
    continue
  }
  if {[incr index] % 2 == 0 && [regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && $twin ne ""} {
      $inst swapMaster $twin
    }
  }
}
