set mode $::env(REFERENCE_MODE)
set corner $::env(REFERENCE_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(REFERENCE_DIR)
file mkdir $report_dir

# LIBERTY
# The partitions are linked from their netlists, as in flat timing.
source scripts/kit_liberty.tcl

# NETLISTS AND PARASITICS
read_verilog $::env(REFERENCE_TOP_NETLIST)
read_verilog $::env(REFERENCE_LANE_NETLIST)
read_verilog $::env(REFERENCE_COARSE_NETLIST)
link_design kalausi_rhc
read_spef $::env(REFERENCE_TOP_SPEF)
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $instance $::env(REFERENCE_LANE_SPEF)
}
read_spef -path u_coarse $::env(REFERENCE_COARSE_SPEF)

set ::clock_tree_built 1
read_sdc constraints/kalausi_rhc.$mode.sdc
set_propagated_clock [all_clocks]

# REFERENCE REGISTER
# The constraints chose the register nearest the mean arrival of every register on clk.
# Its early arrival is what a port input's hold counts from, its late arrival what a
# port's setup counts from.
sta::worst_slack_cmd min
sta::worst_slack_cmd max
set pin [lindex $::core 3]
set vertex [lindex [$pin vertices] 0]
foreach side {min max} {
  set times [dict values [::clock_arrival::edges $vertex rise $side]]
  if {[llength $times] != 1} {
    error "flat reference: [llength $times] $side arrivals at [get_full_name $pin]"
  }
  set arrival($side) [expr {[lindex $times 0] * 1e12}]
}

# REGISTER MEANS
# The top's own registers apart from the partitions' registers, so that the record can
# state how far the partitions are clocked from the top.
lassign [::clock_arrival::measure clk] name pins means
set sums {top 0.0 partitions 0.0}
set counts {top 0 partitions 0}
dict for {register corners} $pins {
  set group [expr {[string match */* [get_full_name [$register instance]]] ? "partitions" : "top"}]
  dict set sums $group [expr {[dict get $sums $group] + [lindex [dict values $corners] 0] * 1e12}]
  dict incr counts $group
}
foreach group {top partitions} {
  if {[dict get $counts $group] == 0} {
    error "flat reference: no $group registers on clk"
  }
}

set file [open $report_dir/flat_reference_${mode}_$corner.txt w]
puts $file [format "reference %s %s early %.2f late %.2f mean %.2f top %d %.2f partitions %d %.2f pin %s" \
  $mode $corner $arrival(min) $arrival(max) [expr {[lindex [dict values $means] 0] * 1e12}] \
  [dict get $counts top] [expr {[dict get $sums top] / [dict get $counts top]}] \
  [dict get $counts partitions] [expr {[dict get $sums partitions] / [dict get $counts partitions]}] \
  [get_full_name $pin]]
close $file
puts [exec cat $report_dir/flat_reference_${mode}_$corner.txt]
