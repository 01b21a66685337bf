set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set corners {slow typical fast}
source $common_dir/corners.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set report_dir $build_dir/reports
file mkdir $report_dir

# PARASITICS
# One extraction, read into each corner, since ASAP7 has one set of rules.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $report_dir/6_final.spef
}

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $report_dir/final.txt w]
puts $summary [format "cells %d, cell area %.1f um2, macro area %.1f um2" $cells $cell_area $macro_area]
puts $summary [format "spares %d of the cells, %.1f um2" $spares $spare_area]
puts $summary [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts $summary [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $name \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
close $summary
puts [exec cat $report_dir/final.txt]

# TIMING AND CLOCKS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/final_hold_paths.txt
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout

# LAYOUT PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/6_final.png
