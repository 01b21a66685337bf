set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir

# LIBERTY
# The kit's cells, the banks and the PHY. The partitions are linked from their netlists,
# so their timing views are not read.
set corner_tag [dict get {slow SS fast FF} $corner]
set phy_tag [dict get {slow ss fast ff} $corner]
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner_tag}_nldm_*.lib*] {
      # The 250407 SIMPLE view is a partial reissue of the 211120 one
      if {[string match *250407* $file]} continue
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty views/tx_phy_$phy_tag.lib

# NETLISTS
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_COARSE_NETLIST)
link_design kalausi_rhc

# PARASITICS
# The top's own nets first, then each partition copy under its instance.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $instance $::env(FLAT_LANE_SPEF)
}
read_spef -path u_coarse $::env(FLAT_COARSE_SPEF)

# CONSTRAINTS
# The port budgets count from the mean arrival at the built trees.
set ::clock_tree_built 1
read_sdc constraints/kalausi_rhc.$mode.sdc
set_propagated_clock [all_clocks]
# The top's constraints derate only the banks that the top holds. The coarse map's banks
# have one typical view as well, so they get the same 10% here, as in their own level.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# A shorter core period, for the check's own test case only
if {[info exists ::env(FLAT_CLK_PERIOD)]} {
  set period $::env(FLAT_CLK_PERIOD)
  create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk]
  set_propagated_clock [get_clocks clk]
}

# RESULTS
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/${mode}_${corner}_hold.txt
set result [format "flat %-5s %-4s setup worst %8.1f ps total %10.1f ps, hold worst %8.1f ps total %10.1f ps" \
  $mode $corner $setup $setup_total $hold $hold_total]
puts $result
set file [open $report_dir/${mode}_${corner}.txt w]
puts $file $result
close $file
if {$setup < 0 || $hold < 0} {
  puts "flat timing: FAIL in $mode at the $corner corner"
  exit 1
}
puts "flat timing: PASS in $mode at the $corner corner"
exit 0
