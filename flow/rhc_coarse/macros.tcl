# MAP BANKS
# Banks 0 and 1 stand on the west edge with their pins turned east, and banks 2 and 3
# on the east edge with their pins west, so that all four face the logic between them.

set banks [banks_by_index fakeram_256x64]
if {[llength $banks] != 4} {
  error "coarse: [llength $banks] map banks, 4 expected"
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set bank_width 16.72
set bank_height 42.0
if {$core_top - $core_bottom < 2 * $bank_height} {
  error "coarse: core lower than two banks"
}
set north [track_floor [expr {$core_top - $bank_height}]]
set south [track_ceil $core_bottom]
set east [expr {$core_right - $bank_width}]

# bank, x, y, orientation
set arrangement [list \
  0 $core_left $north MY  1 $core_left $south MY \
  2 $east $north R0  3 $east $south R0]

foreach {index x y orientation} $arrangement {
  place_macro -macro_name [lindex $banks $index] -location [list $x $y] -orientation $orientation
}
