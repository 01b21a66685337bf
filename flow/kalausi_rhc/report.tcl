# PLACEMENT REPORT
# Timing is read in the functional mode, with scan_en held low as sign-off holds it.
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# AREA
# The top's free area is the core less the partitions, the reorder banks and the PHY
# with its halo.
set cells 0
set flops 0
set taps 0
set cell_area 0.0
set spares 0
set spare_area 0.0
set tap_area 0.0
set blocked_area 0.0
set threshold_count [dict create L 0 R 0 SL 0]
set summary [open $report_dir/3_place_summary.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $summary [format "%-40s %-18s %-3s (%.3f %.3f) (%.3f %.3f)" [$inst getName] $name \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {$name ne "tx_phy"} {
      set blocked_area [expr {$blocked_area + $area}]
    }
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
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set height [expr {[$box yMax] - max([$box yMin], [$core yMin])}]
  set blocked_area [expr {$blocked_area + double([$box getDX]) * $height / $dbu / $dbu}]
}
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $blocked_area}]

puts $summary [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary "top cells $cells (no taps), scan flops $flops, taps and endcaps $taps"
puts $summary [format "spares %d of the cells, %.1f um2" $spares $spare_area]
puts $summary [format "cell area %.1f um2, free area %.1f um2, utilization of the free area %.1f%%" \
  $cell_area $free_area [expr {100.0 * ($cell_area + $tap_area) / $free_area}]]
dict for {tag count} $threshold_count {
  puts $summary [format "%sVT %d cells, %.1f%%" $tag $count [expr {100.0 * $count / $cells}]]
}
set worst_path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
puts $summary [format "worst setup slack %.1f ps (%s to %s), total negative %.1f ps" \
  [get_property $worst_path slack] [get_full_name [get_property $worst_path startpoint]] \
  [get_full_name [get_property $worst_path endpoint]] [sta::total_negative_slack_cmd max]]
close $summary
puts [exec cat $report_dir/3_place_summary.txt]

# LONG PATHS
set paths [open $report_dir/3_place_long_paths.txt w]
puts $paths [format "%-8s %-8s %-6s %-50s %s" slack arrival levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set levels 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  puts $paths [format "%-8.1f %-8.1f %-6d %-50s %s" [get_property $path_end slack] \
    [get_property [lindex [get_property $path_end points] end] arrival] $levels \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.txt

# CONGESTION
# A global route of the placed cells, for its overflow table in the log only. The
# database is not saved.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place_congestion.rpt

# LAYOUT PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {{Misc/Detailed view} true} $build_dir/3_place.png
