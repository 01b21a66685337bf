set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $common_dir/kit.tcl
read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# PLACEMENT REPORT
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells 0
set taps 0
set flops 0
set cell_area 0.0
set spares 0
set spare_area 0.0
set tap_area 0.0
set macro_area 0.0
set threshold_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    }
    if {[string match SDF* $name]} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
      dict incr threshold_count $tag
    }
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $report_dir/summary.txt w]
puts $summary [format "die %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core %.2f x %.2f um, %.1f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts $summary "cells $cells (no taps), scan flops $flops, taps and endcaps $taps"
puts $summary [format "spares %d of the cells, %.1f um2" $spares $spare_area]
puts $summary [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $summary [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
dict for {tag count} $threshold_count {
  puts $summary [format "%sVT %d cells, %.1f%%" $tag $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $summary
puts [exec cat $report_dir/summary.txt]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 > $report_dir/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

# CONGESTION
# A global route of the placed cells, for its overflow only, so a few rip-up rounds
# are enough. The database is not saved.
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $report_dir/congestion.rpt -verbose

# LAYOUT PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/3_place.png
