set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir

# A test case of the check itself names its reports after itself, so that a damaged
# input never overwrites the reports of the real run.
set report_name ${mode}_$corner
if {[info exists ::env(FLAT_CASE)]} {
  set report_name $::env(FLAT_CASE)_$report_name
} elseif {[info exists ::env(FLAT_CLK_PERIOD)]} {
  puts "flat timing: a changed core period needs FLAT_CASE"
  exit 1
}

# LIBERTY
# The kit's cells, the banks and the PHY. The partitions are linked from their netlists,
# so their timing views are not read. The kit's clock gates condition their falling arc
# on the enables, so that a gate held open by its test enable passes no rising edge in
# OpenSTA and its registers go untimed in shift mode. The sequential views are read
# from copies without that condition, as sign-off reads them.
set corner_tag [dict get {slow SS fast FF} $corner]
set phy_tag [dict get {slow ss fast ff} $corner]
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner_tag}_nldm_*.lib*] {
      # The 250407 SIMPLE view is a partial reissue of the 211120 one
      if {[string match *250407* $file]} continue
      if {$group eq "SEQ"} {
        set text [exec zcat -f $file]
        if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
          file mkdir $report_dir/liberty
          set file $report_dir/liberty/[regsub {\.gz$} [file tail $file] {}]
          set channel [open $file w]
          puts -nonewline $channel $text
          close $channel
        }
      }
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
  > $report_dir/${report_name}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/${report_name}_hold.txt
set result [format "flat %-5s %-4s setup worst %8.1f ps total %10.1f ps, hold worst %8.1f ps total %10.1f ps" \
  $mode $corner $setup $setup_total $hold $hold_total]
puts $result
set file [open $report_dir/$report_name.txt w]
puts $file $result
close $file

# UNCLOCKED REGISTERS
# A register that no clock reaches has no paths to judge, so any such register fails
# the check.
set clocked {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked [lsearch -all -inline -not -exact [lmap pin [sta::all_registers -clock_pins] {
  expr {[dict exists $clocked [get_full_name $pin]] ? "" : [get_full_name $pin]}
}] {}]
if {[llength $unclocked] > 0} {
  puts "flat timing: [llength $unclocked] registers have no clock in $mode, such as [lindex $unclocked 0]"
  puts "flat timing: FAIL in $mode at the $corner corner"
  exit 1
}

if {$setup < 0 || $hold < 0} {
  puts "flat timing: FAIL in $mode at the $corner corner"
  exit 1
}
puts "flat timing: PASS in $mode at the $corner corner"
exit 0
