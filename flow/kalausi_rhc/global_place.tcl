set build_dir $::env(TOP_DIR)
read_db $build_dir/2_4_scan_swap.odb
source [file dirname [info script]]/views.tcl
read_sdc $::env(TOP_FUNC_SDC)

# SYNTHESIS BUFFERS
# Synthesis buffers high fanouts without knowing the floorplan, so they are taken out
# and the nets are buffered again after placement.
remove_buffers

# GLOBAL PLACEMENT
# The top's cells are few for the centre column, so a moderate target density keeps
# each group near the pins and blocks that it serves.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# PHY RESET SYNCHRONIZER
# The placer put the PHY domain's reset synchronizer beside the rst_n pin on the north
# edge, so the phy_clk tree spanned the die and its leaf buffers fell on u_coarse, from
# where legalization moved them 110 um away from their registers. The synchronizer is
# moved beside the PHY clock mux, with the rest of its domain. Its raw reset is bounded
# as an asynchronous input and has time for the wire.
set block [ord::get_db_block]
set mux_location [[$block findInst u_clocking.u_phy_clock_mux.u_mux] getLocation]
foreach inst [$block getInsts] {
  if {[string match u_clocking.u_phy_reset_sync.* [$inst getName]]} {
    $inst setLocation {*}$mux_location
  }
}

write_db $build_dir/3_1_global_place.odb
