# LANE PORTS
# All ports sit on the east edge, which faces the chip centre for lanes 0 and 1. The
# top mirrors lanes 2 and 3, so the order from north to south holds for every lane:
# dose input (from the north), configuration and test, coarse exchange, edge records
# between lanes, and gray levels (to the reorder banks at the south).

set groups [list \
  [ports_matching {dose_*}] \
  [ports_matching {cfg_*}] \
  [ports_matching {clk rst_n test_mode scan_en scan_in* scan_out*}] \
  [ports_matching {base_* heat_*}] \
  [ports_matching {edge_to_east_* edge_from_east_*}] \
  [ports_matching {edge_from_west_* edge_to_west_*}] \
  [ports_matching {gray_*}]]

set die [$block getDieArea]
set top [expr {[$die yMax] / double($dbu)}]
set edge_margin 2.0
place_edge_pins east M4 [lreverse $groups] $edge_margin [expr {$top - $edge_margin}]
check_pins_placed
