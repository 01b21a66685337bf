set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $common_dir/kit.tcl
read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $common_dir/pins.tcl
source $::env(LEVEL_DIR)/pins.tcl

write_db $build_dir/2_2_pins.odb
