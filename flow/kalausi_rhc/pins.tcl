set build_dir $::env(TOP_DIR)
source [file dirname [info script]]/../common/pins.tcl
read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc box_of {name} {
  return [[[ord::get_db_block] findInst $name] getBBox]
}

# SERIAL SIDE
# The serial ports and the reference clock sit on the die edge exactly over the PHY's own
# pins, so that they join without a wire. place_pin takes the centre of the pin.
set phy [$block findInst u_phy]
foreach iterm [$phy getITerms] {
  set name [[$iterm getMTerm] getName]
  if {![string match tx_serial* $name] && $name ne "phy_refclk"} continue
  set box [$iterm getBBox]
  place_pin -pin_name $name -layer M5 \
    -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -pin_size [list [um [$box dx]] [um [$box dy]]]
}

# REGIONS
set lane0 [box_of u_lane0]
set lane1 [box_of u_lane1]
set lane2 [box_of u_lane2]
set lane3 [box_of u_lane3]
set phy_box [$phy getBBox]
set centre_left [um [$lane0 xMax]]
set centre_right [um [$lane3 xMin]]
set scan_width 12.0

# Register port on the west edge, in the channel between lanes 0 and 1. Inputs and
# outputs take separate layers so that all fit in the channel.
set channel_bottom [expr {[um [$lane1 yMax]] + 0.2}]
set channel_top [expr {[um [$lane0 yMin]] - 0.2}]
set_io_pin_constraint -region left:$channel_bottom-$channel_top \
  -pin_names [ports_matching {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]

# Dose input, core clock and reset and test controls on the north edge above the centre
# column, and the scan ports of lanes 0 and 3 at its ends, beside their lanes.
set_io_pin_constraint \
  -region top:[expr {$centre_left + $scan_width}]-[expr {$centre_right - $scan_width}] \
  -pin_names [ports_matching {clk rst_n dose_* test_mode scan_en \
    scan_in?0?  scan_in?1?  scan_in?2?  scan_in?3? \
    scan_out?0? scan_out?1? scan_out?2? scan_out?3?}]
set_io_pin_constraint -region top:$centre_left-[expr {$centre_left + $scan_width}] \
  -pin_names [ports_matching {scan_in?4? scan_in?5? scan_out?4? scan_out?5?}]
set_io_pin_constraint -region top:[expr {$centre_right - $scan_width}]-$centre_right \
  -pin_names [ports_matching {scan_in?10? scan_in?11? scan_out?10? scan_out?11?}]

# Lanes 1 and 2 take their scan ports on the south edge, in the gaps beside the PHY.
set_io_pin_constraint -region bottom:[um [$lane1 xMax]]-[expr {[um [$phy_box xMin]] - 0.5}] \
  -pin_names [ports_matching {scan_in?6? scan_in?7? scan_out?6? scan_out?7?}]
set_io_pin_constraint -region bottom:[expr {[um [$phy_box xMax]] + 0.5}]-[um [$lane2 xMin]] \
  -pin_names [ports_matching {scan_in?8? scan_in?9? scan_out?8? scan_out?9?}]

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
check_pins_placed

write_db $build_dir/2_2_pins.odb
