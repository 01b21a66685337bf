set build_dir $::env(TOP_DIR)
read_db $build_dir/5_1_grt.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# The guides of the global route are read from the database.
set report_dir $build_dir/reports
file mkdir $report_dir
detailed_route \
  -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/5_2_antenna.rpt
global_connect

write_db $build_dir/5_2_route.odb
file copy -force $build_dir/5_2_route.odb $build_dir/5_route.odb

# The router's markers are counted from its report. Any marker fails the stage.
set markers 0
if {[file exists $report_dir/5_2_route_drc.rpt]} {
  set file [open $report_dir/5_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "detailed route: $markers markers"

# The database is written first, because extraction drops the router's patches. ASAP7
# has one set of extraction rules, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $report_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/5_route.spef
}
set stage 5_route
source [file dirname [info script]]/stage_report.tcl
if {$markers > 0} {
  error "detailed route: $markers markers left, see $report_dir/5_2_route_drc.rpt"
}
