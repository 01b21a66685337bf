# HISTORY BANKS
# Banks 0 to 3 run west to east along the north edge and 4 to 7 east to west along
# the south edge, so that bank 4 sits under bank 3. Each pair is mirrored so that
# both pin edges face one logic gap.

set banks [banks_by_index fakeregfile_128x64]
if {[llength $banks] != 8} {
  error "lane: [llength $banks] history banks, 8 expected"
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set bank_width 8.36
set bank_height 33.6
set pair_gap $::env(PAIR_GAP)
set pair_width [expr {2 * $bank_width + $pair_gap}]

# The east pairs leave a column beside the ports for their registers.
set west_pair $core_left
set east_pair [expr {$core_right - $::env(PORT_COLUMN) - $pair_width}]
if {$east_pair - $west_pair - $pair_width < 10.0} {
  error "lane: core too narrow for two bank pairs"
}
set north [track_floor [expr {$core_top - $bank_height}]]
set south [track_ceil $core_bottom]

# bank, pair's left edge, row, side within the pair
set arrangement [list \
  0 $west_pair $north west  1 $west_pair $north east \
  2 $east_pair $north west  3 $east_pair $north east \
  4 $east_pair $south east  5 $east_pair $south west \
  6 $west_pair $south east  7 $west_pair $south west]

foreach {index pair_left y side} $arrangement {
  if {$side eq "west"} {
    set x $pair_left
    set orientation MY
  } else {
    set x [expr {$pair_left + $bank_width + $pair_gap}]
    set orientation R0
  }
  place_macro -macro_name [lindex $banks $index] -location [list $x $y] -orientation $orientation
}
