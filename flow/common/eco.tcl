set common_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $common_dir/corners.tcl
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en}]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M4-M6
set report_dir $build_dir/reports
set block [ord::get_db_block]

# PARASITICS
# One extraction of the routed database, read into both corners. Nets that the repair
# changes are estimated from placement, since the routed database keeps no complete
# global routes to estimate from.
global_route -start_incremental
estimate_parasitics -placement
read_spef $report_dir/5_route.spef
report_corner_slack routed

# SETUP REPAIR
# The last setup misses after routing are paths through small cells that the global-route
# repair left, such as the output ports' inverters. Cells are swapped for others of the
# same footprint on the extracted parasitics, then hold at FF is repaired with no margin,
# so that the swaps break no hold check. Rebuffering and buffer removal need global routes
# that the routed database does not keep whole (RSZ-0074), and a wider cell once cost a
# neighbouring flop its pin access in the router (DRT-1231), so none is done. Only new
# cells may move.
# The input ports' hold buffers leave the port paths within 10 ps of the limit, where the
# flow's extraction read setup 8 ps better than sign-off (lane-final-6), and the reroute
# after the repair took 4.5 ps more (+10.1 ps repaired, +5.6 ps final, sign-off -0.9 ps
# at scan_in[0] in lane-gate-2), so setup is repaired to a 15 ps margin. Drivers over the slew limit at either corner are sized up
# first (net10948 with 108 loads, 334.5 ps after lane-final-5's reroute), and so are clock
# buffers whose sinks exceed 72 ps at SS, which stands for sign-off's 60 ps at the typical
# corner (u_issue.read_enable[7] read 83.7 ps at SS and 62.9 ps at TT in lane-final-6).
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
source $common_dir/size_drivers.tcl
size_clock_drivers 72 $::env(DONT_USE_CELLS) 2

# CLOCK LEAVES BY WIRE
# Where a leaf's slew is set by its wire it hardly changes with the corner, so the SS
# figure above misses it (70.4 ps at SS, 66.5 ps at TT in whole-19), and routing it
# again gave the same wire (spares-2). A clock net whose sinks read over 57 ps at the
# mean of FF and SS is split instead: its sinks farther from the driver than the median
# move to a copy of the driver at their centre, fed from the driver's own input.
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  sta::redirect_string_begin
  report_slews $pin
  set slews [sta::redirect_string_end]
  foreach {- fast slow} [regexp -all -inline {(\d+\.\d+):(\d+\.\d+)} $slews] {
    if {($fast + $slow) / 2.0 > 57.0} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      dict set slow_leaves [$net getName] $net
    }
  }
}
set split_nets {}
dict for {name net} $slow_leaves {
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  set copy_net [odb::dbNet_create $block ${name}_split]
  $copy_net setSigType CLOCK
  set input_net [[$driver findITerm A] getNet]
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  foreach sink $far {
    set iterm [lindex $sink 3]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  lappend split_nets $net $input_net
  puts "eco: $name split, [llength $far] of [llength $sinks] sinks to [$copy getName]"
}
global_connect
estimate_parasitics -placement
read_spef $report_dir/5_route.spef
# The library's 320 ps limit is tightened by 5% here, since sign-off read five pins 1 ps
# over it at FF where this session's extraction read them just under it (lane-final-6).
set_max_transition 304 [current_design]
size_drivers $::env(DONT_USE_CELLS) {slow fast} 4

# Cells swapped outside the resizer leave its parasitics inconsistent (EST-0104), so they
# are set up again as above.
estimate_parasitics -placement
read_spef $report_dir/5_route.spef
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -match_cell_footprint
repair_timing -hold -hold_margin 0
legalize_changed $before
check_placement

# TOUCHED NETS
# Nets on new, resized or moved cells lose their wires, and the router takes them again
# from the incremental global route.
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net $split_nets {
  dict set touched [$net getName] $net
}
puts "eco: $added cells added, $changed changed, [dict size $touched] nets to route again"

# PINS WITHOUT ACCESS
# A route of the unchanged database stops at such a pin too.
clear_router_pins eco
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# DETAILED ROUTE
detailed_route -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
set drc_count [exec sh -c "grep -c '^violation type' $report_dir/eco_drc.rpt || true"]
puts "eco: $drc_count markers in the router's report"

write_db $build_dir/5_eco.odb
