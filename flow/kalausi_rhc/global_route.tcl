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

# ELECTRICAL REPAIR
# Nets are repaired with global route parasitics and a 20% slew margin. test_mode is freed
# for this repair alone: while the case analysis held it, its net to the clock gates'
# test enables was left at 435 ps of slew (limit 320). The repair legalizes its own
# buffers with a reach of 27 um, and two long-wire buffers over a partition found no row
# there (DPL-0036), so it inserts none along long wires. Its buffers are then legalized
# again with a longer reach, and the design is routed globally again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design -max_wire_length 1000 -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
detailed_placement -max_displacement {1500 300}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/5_1_congestion_repaired.rpt

# SETUP REPAIR
# The nets that legalization moves are routed again incrementally. scan_en stays free,
# as in placement. Hold was repaired after the tree with a margin. Repeating it here
# reroutes after every pass, which took over 15 minutes at 850 endpoints, so it is only
# reported here.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
check_placement -verbose
global_connect

write_db $build_dir/5_1_grt.odb

estimate_parasitics -global_routing
set stage 5_1_grt
source [file dirname [info script]]/stage_report.tcl
