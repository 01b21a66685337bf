set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $common_dir/corners.tcl
read_db $build_dir/5_1_grt.odb
set report_dir $build_dir/reports

# DETAILED ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log \
  -drc_report_iter_step 10 -verbose 1

set drc_count [exec sh -c "grep -c '^violation type' $report_dir/route_drc.rpt || true"]
puts "route: $drc_count markers in the router's report"

write_db $build_dir/5_route.odb
