set corner $::env(PHY_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(PHY_REPORT_DIR)
file mkdir $report_dir

# LIBERTY
set corner_tag [dict get {slow SS fast FF} $corner]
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
foreach lib $::env(PHY_BLOCK_LIBS) {
  read_liberty $lib
}

# FINAL TOP
read_verilog $::env(PHY_TOP_NETLIST)
link_design kalausi_rhc
read_spef $::env(PHY_TOP_SPEF)
set ::clock_tree_built 1
read_sdc constraints/kalausi_rhc.func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PHY_EXTRA_SDC)]} {
  source $::env(PHY_EXTRA_SDC)
}

# INTERFACE SLACK
# Every tx_data pin is checked by the PHY's own setup and hold arcs to word_clk.
set pins [get_pins u_phy/tx_data*]
if {[llength $pins] != 40} {
  puts "phy interface: [llength $pins] tx_data pins found, 40 expected"
  exit 1
}
set file [open $report_dir/phy_interface_$corner.txt w]
set failed 0
foreach {side check} {max setup min hold} {
  set worst ""
  set count 0
  foreach path [find_timing_paths -to $pins -path_delay $side -group_path_count 40 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set pin_name [get_full_name [get_property $path endpoint]]
    puts $file [format "%-5s %-20s %7.1f ps" $check $pin_name $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr count
  }
  if {$count != 40} {
    puts "phy interface: $check is checked at $count of the 40 tx_data pins"
    set failed 1
    continue
  }
  puts [format "phy interface: %-4s %-5s worst %7.1f ps over %d pins" $corner $check $worst $count]
  if {$worst < 0} {
    set failed 1
  }
}
close $file
report_checks -to $pins -path_delay min_max -format full_clock_expanded -digits 1 \
  > $report_dir/phy_interface_${corner}_paths.txt
exit $failed
