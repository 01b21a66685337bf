set build_dir $::env(TOP_DIR)
read_db $build_dir/4_cts.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

# LAYERS
# Signals and clocks stay on M2 to M7, below the M8 and M9 mesh. The PHY's body is
# closed on M1 to M7 by the floorplan's obstructions.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt

# REPAIR
# Setup and hold are repaired with global route parasitics, and the nets that
# legalization moves are routed again incrementally. scan_en stays free, as in placement.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental

# Slew and capacitance are repaired at placement only. Here repair_design buffered nets
# that run along the die's north margin above lane 0, where no row lies within the 27 um
# reach of its own legalization (DPL-0036, top_test on lane-final-4's views).
repair_timing -setup -setup_margin 10

# The tree stage repairs hold on placement parasitics, and its clock arrivals still came
# out later on global routes: the reorder banks' data registers by 17 ps at FF, with
# 407 endpoints under the margin and the worst at -6.5 ps (top-tree-3). Hold is therefore
# repaired again here, with the same margin. Before the tree followed the channels round
# u_coarse, the gap was 76 ps and this repair stopped at -25.8 ps (top-tree-2).
repair_timing -hold -hold_margin 15 -setup_margin 10
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
check_placement -verbose
global_connect

write_db $build_dir/5_1_grt.odb

estimate_parasitics -global_routing
set stage 5_1_grt
source [file dirname [info script]]/stage_report.tcl
