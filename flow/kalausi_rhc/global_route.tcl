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
# Nets are repaired with global route parasitics, and the nets that legalization moves
# are routed again incrementally. scan_en stays free, as in placement. Hold was
# repaired after the tree with a margin. Repeating it here reroutes after every pass,
# which took over 15 minutes at 850 endpoints, so it is only reported here.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental

# repair_design legalizes its own buffers with a reach of 27 um, and a long-wire buffer
# over a partition can find no row there (DPL-0036, top_test on lane-final-4's views).
# Such a buffer is placed by a legalization with a longer reach, and the repair runs once
# more.
if {[catch {repair_design} message]} {
  puts "global route: repair stopped in its legalization ($message)"
  detailed_placement -max_displacement {1500 300}
  if {[catch {repair_design} message]} {
    puts "global route: second repair stopped in its legalization ($message)"
  }
}
repair_timing -setup -setup_margin 10
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
check_placement -verbose
global_connect

write_db $build_dir/5_1_grt.odb

estimate_parasitics -global_routing
set stage 5_1_grt
source [file dirname [info script]]/stage_report.tcl
