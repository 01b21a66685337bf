set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $common_dir/kit.tcl
read_db $build_dir/5_route.odb

# PARASITICS
# In a session of its own, because extraction drops the router's patches from the
# database in memory.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/reports/5_route.spef
