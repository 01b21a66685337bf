# STAGE REPORT
# Timing in the functional mode with scan_en held low, as sign-off holds it. Setup is
# read at the slow corner and hold at the fast one.
set report_dir $build_dir/reports
file mkdir $report_dir
set_case_analysis 0 [get_ports scan_en]
set summary [open $report_dir/${stage}_summary.txt w]

foreach {corner side check} {slow max setup fast min hold} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  puts $summary [format "%-5s %-4s worst %8.1f ps, total negative %10.1f ps" $check $corner $worst $total]
}

# CLOCK LATENCY AND SKEW
# Latency is the mean of early and late arrival at each register's clock pin. The
# partitions, banks and PHY are listed apart, since sign-off leaves macros out of the
# skew.
foreach clock_name {clk phy_clk reg_clk} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $summary [format "clock %-8s %-4s %5d registers, latency mean %6.1f ps, min %6.1f, max %6.1f, skew %5.1f ps" \
      $clock_name $corner [llength $times] [expr {[dict get $means $corner] * 1e12}] $low $high [expr {$high - $low}]]
  }
}
# The reorder banks' data registers take the lanes' gray levels straight from the
# partitions' ports, so their clock arrival sets the hold of those paths.
lassign [::clock_arrival::measure clk] name pins means
set reorder_times {}
dict for {pin corners} $pins {
  if {[string match {g_reorder*_data*} [get_full_name $pin]]} {
    lappend reorder_times [expr {[dict get $corners fast] * 1e12}]
  }
}
puts $summary [format "clock clk      fast %5d reorder data registers, latency mean %6.1f ps, max %6.1f" \
  [llength $reorder_times] [expr {[tcl::mathop::+ {*}$reorder_times] / [llength $reorder_times]}] \
  [tcl::mathfunc::max {*}$reorder_times]]

set macro_pins {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk u_coarse/clk u_phy/word_clk}
foreach bank [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64"] {get_full_name $cell}]] {
  lappend macro_pins $bank/wclk $bank/rclk
}
foreach pin_name $macro_pins {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  dict for {clock_name corners} $arrivals {
    puts $summary [format "clock %-8s pin %-45s slow %6.1f ps, fast %6.1f ps" $clock_name $pin_name \
      [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
}

source [file dirname [info script]]/clock_chains.tcl

# TREE SHAPE
# For each clock, the longest net of its tree, the buffers that the builder put on long
# clock wires (wire*), and the register farthest from its clock gate
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach clock_name {clk phy_clk reg_clk} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  set tree {}
  set gate_reach 0
  set farthest_gate ""
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set register [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$inst getLocation] register_x register_y
    set net [$register getNet]
    set gate_seen 0
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [tree_input $driver] eq "NULL"} break
      dict set tree $driver 1
      if {!$gate_seen && [string match ICG* [[$driver getMaster] getName]]} {
        set gate_seen 1
        lassign [$driver getLocation] gate_x gate_y
        set reach [expr {(abs($gate_x - $register_x) + abs($gate_y - $register_y)) / double($dbu)}]
        if {$reach > $gate_reach} {
          set gate_reach $reach
          set farthest_gate [$driver getName]
        }
      }
      set net [[tree_input $driver] getNet]
    }
  }
  set repair_buffers 0
  set longest_net 0
  set longest_name ""
  foreach inst [dict keys $tree] {
    if {[string match wire* [$inst getName]]} {
      incr repair_buffers
    }
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    set box [$net getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
    if {$length > $longest_net} {
      set longest_net $length
      set longest_name [$net getName]
    }
  }
  puts $summary [format "tree  %-8s %4d cells, %2d long-wire repair buffers, longest net %5.1f um (%s), farthest register %5.1f um from its gate (%s)" \
    $clock_name [dict size $tree] $repair_buffers $longest_net $longest_name $gate_reach $farthest_gate]
}

# SHIFT MODE
# How much later than the core registers the registers behind each test clock mux are
# clocked in shift mode
foreach {mux_name clock_name} {u_clocking.u_phy_clock_mux.u_mux phy_clk u_clocking.u_reg_clock_mux.u_mux reg_clk} {
  set offset [shift_offset_ps $mux_name $clock_name]
  puts $summary [format "shift    %-8s registers after the core: slow %+6.1f ps, fast %+6.1f ps" \
    $clock_name [dict get $offset slow] [dict get $offset fast]]
}

# CELLS
set cells 0
set clock_buffers 0
set hold_buffers 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]
      || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  incr cells
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
  if {[string match clkbuf* [$inst getName]] || [string match clk_* [$inst getName]]
      || [string match phy_clk_* [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts $summary "cells $cells (no taps or fill, $spares of them spares), clock buffers $clock_buffers, hold buffers $hold_buffers"
close $summary
puts [exec cat $report_dir/${stage}_summary.txt]

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 > $report_dir/${stage}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 > $report_dir/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
