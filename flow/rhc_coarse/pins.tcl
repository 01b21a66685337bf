# COARSE PORTS
# The ports sit on the north edge between the bank columns. Heat from the west lanes
# (0 and 1) comes in at the west end and from the east lanes (2 and 3) at the east end,
# with configuration, test and the base broadcast between them.

proc lane_heat {lane} {
  set low [expr {4 * $lane}]
  set value [expr {16 * $lane}]
  set names [list heat_valid\[$lane\] heat_advance\[$lane\]]
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend names heat_block\[[expr {$low + $bit}]\]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names heat_value\[[expr {$value + $bit}]\]
  }
  return $names
}

set groups [list \
  [concat [lane_heat 0] [lane_heat 1]] \
  [ports_matching {cfg_*}] \
  [ports_matching {clk rst_n test_mode scan_en scan_in* scan_out*}] \
  [ports_matching {base_*}] \
  [concat [lane_heat 2] [lane_heat 3]]]

set core [$block getCoreArea]
set bank_column [expr {16.72 + 2.0}]
set from [expr {[$core xMin] / double($dbu) + $bank_column}]
set to [expr {[$core xMax] / double($dbu) - $bank_column}]
place_edge_pins north M5 $groups $from $to
check_pins_placed
