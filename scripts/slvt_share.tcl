set level $::env(LEVEL)
set limit $::env(SLVT_LIMIT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(DATABASE)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}
set block [ord::get_db_block]

# CELLS BY THRESHOLD
# Macros and hardened partitions are not standard cells, and fill, decap and taps carry
# no logic.
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}

# RESULT
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {[llength $unknown] > 0} {
  puts "slvt share: FAIL, $level has [llength $unknown] standard cells of no ASAP7 threshold flavour,\
    such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}
if {$total == 0} {
  puts "slvt share: FAIL, $level has no standard cells in $::env(DATABASE)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share > $limit ? "FAIL" : "PASS"}]
set line [format "slvt share: %s %.1f%% (%d SLVT, %d RVT, %d LVT of %d cells), at most %.0f%%, %s" \
  $level $share [dict get $counts SL] [dict get $counts R] [dict get $counts L] $total $limit $verdict]
set file [open $report_dir/slvt_share_$level.txt w]
puts $file $line
close $file
puts $line
exit [expr {$verdict eq "FAIL"}]
