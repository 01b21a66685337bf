set level $::env(LEVEL)
set target $::env(CORE_UTILIZATION)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(DATABASE)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Taps count with the cells and fill and decap do not, as in the sign-off placement
# figures.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# RESULT
if {$core_area <= 0.0} {
  puts "utilization: FAIL, $level has no core area in $::env(DATABASE)"
  exit 1
}
if {$cells == 0} {
  puts "utilization: FAIL, $level has no standard cells in $::env(DATABASE)"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set lines [list \
  [format "cells %d, cell area %.1f um2, tap area %.1f um2, macro area %.1f um2, core area %.1f um2" \
    $cells $cell_area $tap_area $macro_area $core_area] \
  [format "utilization: %s %.1f%% final against %.1f%% at the floorplan (%+.1f points)" \
    $level $utilization $target [expr {$utilization - $target}]]]
set file [open $report_dir/utilization_$level.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit 0
