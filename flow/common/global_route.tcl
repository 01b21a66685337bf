set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $common_dir/corners.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en}]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set report_dir $build_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE
# Signals stay on M2 to M6 and the tree on M4 to M6. The M6 straps are the supply pins,
# and M7 belongs to the top.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_route.rpt \
  -verbose
estimate_parasitics -global_routing
report_corner_slack global_route

# REPAIR
# Wires over 40 um are buffered, with a 10% margin on slew and capacitance. A 64 um
# net from an OAI22x1 looked clean on its global route and came out at 329 ps of slew
# (limit 320) once routed.
repair_design -max_wire_length 40 -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_placement
estimate_parasitics -global_routing
report_corner_slack repair

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  -digits 1 > $report_dir/route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/route_hold_paths.txt

write_db $build_dir/5_1_grt.odb
