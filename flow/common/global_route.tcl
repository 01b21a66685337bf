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

# INPUT PORT HOLD BUFFERS
# The tree stage repairs hold on placement parasitics, which left the input ports with
# about 30 ps more hold slack at FF than global routes show, and each BUFx2 there costs
# 40 ps of the port's setup budget at SS. The hold buffers between each input port and
# its register are taken out, and hold there is repaired on global routes below.
proc port_hold_buffers {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set found {}
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      break
    }
    set buffer [lindex $loads 0]
    if {[string match hold* [$buffer getName]]} {
      lappend found [$buffer getName]
    }
    set net [[$buffer findITerm Y] getNet]
  }
  return $found
}
set port_buffers {}
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "INPUT" && [$port getName] ni {clk test_mode scan_en}} {
    lappend port_buffers {*}[port_hold_buffers [$port getName]]
  }
}
puts "global route: [llength $port_buffers] hold buffers taken off the input ports"
# remove_buffers with no names would strip every buffer in the design. The removal comes
# before the first global route: after it, the removal left heat_value[4] of the coarse
# partition and cfg_wdata[5] of the lane in disconnected pieces (GRT-0267).
if {[llength $port_buffers]} {
  remove_buffers {*}$port_buffers
}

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
# Wires over 40 um are buffered, with a 20% margin on slew and 10% on capacitance. A
# 64 um net from an OAI22x1 looked clean on its global route and came out at 329 ps of
# slew (limit 320) once routed, and with a 10% margin a BUFx10 net of 100 loads in the
# lane came out at 335 ps.
repair_design -max_wire_length 40 -slew_margin 20 -cap_margin 10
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
