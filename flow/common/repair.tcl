set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $common_dir/kit.tcl
read_db $build_dir/3_3_spares.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ELECTRICAL REPAIR
# Repair skips nets that case analysis holds constant, which would leave scan_en and
# test_mode driving every scan flop and clock gate unbuffered. They are released while
# the nets are repaired, and the constraints are read again for setup repair.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
buffer_ports

# The routed ECO reroutes nets near the slew limit, and in the lane a net of 108 loads came
# out 15 ps over it, so a level can ask for a margin here.
set repair_args {}
if {[info exists ::env(REPAIR_SLEW_MARGIN)]} {
  lappend repair_args -slew_margin $::env(REPAIR_SLEW_MARGIN)
}
repair_design {*}$repair_args
detailed_placement
read_sdc $::env(SDC_FILE)

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

write_db $build_dir/3_place.odb
