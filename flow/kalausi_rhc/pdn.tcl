set build_dir $::env(TOP_DIR)
read_db $build_dir/2_2_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 feed the top's own cells. M7 straps carry
# the M8 and M9 mesh down to the partitions' M6 pins. The mesh straps on M9 are the
# chip's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 pairs leave 2.5 um at both core edges. With 0.5 um at the south edge and 4.5 um
# at the north one, the input buffers along the north edge drew their current through
# M5 alone and read 2.03% of VSS drop in make top-ir (top-final-7).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.0

# The PHY draws its 80 mA through the M8 bars across its body, which only the M9 straps
# above meet. M9 runs at half the M8 pitch, and its pairs are placed so that a VDD and a
# VSS strap lie on either side of the PHY's centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phy_box [[$block findInst u_phy] getBBox]
set phy_centre [expr {([$phy_box xMin] + [$phy_box xMax]) / 2.0 / $dbu}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m9_offset [expr {fmod($phy_centre - 1.6 - $core_left, 10.8)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules, so both get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are the M6 straps of their own grids, met by the M7 straps above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rhc_lane rhc_coarse} \
  -orient {R0 MY MX R180}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# PHY
# Its supply pins are M8 bars across the body, met by the M9 straps.
define_pdn_grid -name phy -voltage_domains CORE -macro -cells tx_phy -orient {R0 MX}
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch 0.114

# REORDER BANKS
# The bank supply pins are M4 bars across the whole macro. M5 straps at a finer pitch
# land on every bar and meet the M6 straps above.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_3_pdn.odb
