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

write_db $build_dir/3_1_global_place.odb
