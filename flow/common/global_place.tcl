set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $common_dir/kit.tcl
read_db $build_dir/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal M2-M6 -clock M4-M6

# The ports are placed already, so the placer keeps them.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

if {[info exists ::env(PORT_REGISTERS_AT_PINS)]} {
  source $common_dir/port_registers.tcl
}

write_db $build_dir/3_1_global_place.odb
