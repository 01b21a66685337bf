set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
source $common_dir/corners.tcl
read_db $build_dir/5_slew.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en}]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]
set pass $::env(SLEW_PASS)

# PARASITICS
# Extraction drops the router's patches from the database in memory, so pass 0 only
# extracts the routed ECO, and each later pass reads the extraction of the pass before.
if {$pass == 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $report_dir/5_slew.spef
  exit
}
estimate_parasitics -placement
read_spef $report_dir/5_slew.spef

# SLEW AFTER THE REROUTE
# The setup ECO's resized drivers lose the wires of their input nets as well, and the
# router may take such a net by another way. At the top one went from M7 to M3 and M2 and
# over the limit (334.5 ps at SS in whole-20).
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
source $common_dir/size_drivers.tcl
source $common_dir/repeaters.tcl
global_route -start_incremental
lassign [mend_slew $::env(DONT_USE_CELLS) BUFx12f_ASAP7_75t_L slew${pass}_repeater] - changes
set count [open $report_dir/5_slew.txt w]
puts $count $changes
close $count
if {$changes == 0} {
  exit
}

# LEGALIZATION
legalize_changed $before
check_placement

# TOUCHED NETS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

clear_router_pins "slew pass $pass"
global_route -end_incremental -congestion_report_file $report_dir/congestion_slew.rpt

# DETAILED ROUTE
detailed_route -output_drc $report_dir/slew_drc.rpt -drc_report_iter_step 10 -verbose 1
set drc_count [exec sh -c "grep -c '^violation type' $report_dir/slew_drc.rpt || true"]
puts "slew pass $pass: $drc_count markers in the router's report"
write_db $build_dir/5_slew.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/5_slew.spef
