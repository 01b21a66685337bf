set build_dir $::env(TOP_DIR)
read_db $build_dir/2_3_pdn.odb
source [file dirname [info script]]/views.tcl

source [file dirname [info script]]/../common/scan_swap.tcl
global_connect

write_db $build_dir/2_4_scan_swap.odb
file copy -force $build_dir/2_4_scan_swap.odb $build_dir/2_floorplan.odb
