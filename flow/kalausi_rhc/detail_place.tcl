set build_dir $::env(TOP_DIR)
read_db $build_dir/3_2_scan_stitch.odb
source [file dirname [info script]]/views.tcl
read_sdc $::env(TOP_FUNC_SDC)

# MODE PINS
# Sign-off holds test_mode and scan_en by case analysis in each mode, but repair skips
# constant nets, so both are released while their nets are buffered. test_mode then
# returns to its functional 0, because with it free the clock muxes would also pass
# clk into the PHY and register domains. scan_en stays free, so that the shift paths
# are timed as well.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

# PORT BUFFERS
# The PHY's serial and reference clock nets run straight from the die edge to its pins.
set_dont_touch [get_nets {tx_serial_p* tx_serial_n* phy_refclk}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ELECTRICAL REPAIR
# Repair buffers on the long nets land over the partitions or inside the PHY's halo,
# and legalization moves them to the nearest rows, up to 60 um away. The nets are
# therefore repaired again after legalization and the setup repair.
repair_design
detailed_placement

# SETUP REPAIR
# The clocks are still ideal, so only setup is repaired here. Hold waits for the tree.
# The register read crossing moved by 100 ps between placements of the same netlist,
# so setup is repaired to a 50 ps margin.
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 50
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 10

# LEGALIZATION
# The last legalization moves a few repaired drivers again, so their nets get one more
# repair and an incremental legalization. The slew margin is 20%, because with 10% the
# test_mode net to the clock gates' test enables read 435 ps (limit 320) on global routes.
# test_mode is free only here, since a repair at global route buffers it along wires
# that cross the partitions, where the repair's own legalization finds no row.
detailed_placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement -incremental
optimize_mirroring
check_placement -verbose
global_connect
set_case_analysis 0 [get_ports test_mode]

write_db $build_dir/3_3_detail_place.odb
file copy -force $build_dir/3_3_detail_place.odb $build_dir/3_place.odb

source [file dirname [info script]]/report.tcl
